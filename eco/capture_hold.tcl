set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
set margin $::env(ECO_HOLD_MARGIN)

# LIBRARIES
# Capture hold is checked at ss, tt and ff, so the repair sees all three.
define_corners slow typical fast
foreach corner {slow typical fast} {
  foreach lib $::env(ECO_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
set_dont_use {*probe* *lpflow*}

read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]
source $::env(ECO_SET_RC)

# PARASITICS
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
}

# CONSTRAINTS
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# FIRST STAGES
# The crossing first stages are the capture paths that no other mode checks
# for hold. Their worst five at each corner are reported, with the worst
# path at ff and its clock branches.
proc hold_slack {pin corner} {
  set path [find_timing_paths -to $pin -path_delay min -corner $corner -group_path_count 1]
  if {$path eq ""} {
    return ""
  }
  return [get_property $path slack]
}
proc pin_slacks {pin} {
  set slacks {}
  foreach corner {slow typical fast} {
    lappend slacks [hold_slack $pin $corner]
  }
  return $slacks
}
set first_stages {}
foreach pin [get_pins -hierarchical */D] {
  if {[regexp -- $::env(ECO_FIRST_STAGES) [get_full_name $pin]]} {
    lappend first_stages $pin
  }
}
utl::info FLW 75 "[llength $first_stages] first stages of the TBCLK crossings"
foreach corner {slow typical fast} {
  set rows {}
  foreach pin $first_stages {
    set slack [hold_slack $pin $corner]
    if {$slack eq ""} {
      utl::error FLW 76 "[get_full_name $pin] has no hold path at the $corner corner"
    }
    lappend rows [list $slack [get_full_name $pin]]
  }
  foreach row [lrange [lsort -real -index 0 $rows] 0 4] {
    utl::info FLW 77 [format "first stage %-8s %7.3f %s" $corner {*}$row]
  }
}
set worst_first [lindex [lsort -real -index 0 [lmap pin $first_stages {list [hold_slack $pin fast] $pin}]] 0 1]
report_checks -path_delay min -corner fast -through $worst_first -format full_clock_expanded \
  -fields {fanout cap slew} -digits 3

# FAILING ENDPOINTS
# Every endpoint below zero hold slack at any corner gets one delay cell on
# its D net.
set failing [dict create]
foreach corner {slow typical fast} {
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 0.0 \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    dict set failing [get_full_name $pin] $pin
  }
}
set names [lsort -dictionary [dict keys $failing]]
utl::info FLW 70 "[llength $names] endpoints miss hold in capture"
foreach name $names {
  set pin [dict get $failing $name]
  if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] ne "D"} {
    utl::error FLW 71 "$name misses hold and is not a flop's D pin"
  }
  utl::info FLW 72 [format "before %-50s ss %7.3f tt %7.3f ff %7.3f" $name {*}[pin_slacks $pin]]
}
foreach corner {slow typical fast} {
  report_checks -path_delay min -corner $corner -format end -group_path_count 10 \
    -endpoint_path_count 1 -digits 3
}

# NOTHING TO REPAIR
# With no failing endpoint the database is written as it was read.
if {![llength $names]} {
  utl::info FLW 60 "0 cells new or changed, 0 nets rerouted"
  write_db $::env(ECO_OUTPUT_ODB)
  exit
}

# CELLS BEFORE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
source $flow_dir/route_layers.tcl
global_route -start_incremental

# DELAY CELLS
# Each cell is placed at its flop, and takes the smallest delay that
# leaves the margin at every corner.
set delay_cells {sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd3_1}
set old_nets [dict create]
set index 0
foreach name $names {
  set pin [dict get $failing $name]
  set flop [sta::sta_to_db_inst [get_property $pin instance]]
  dict set old_nets [[[$flop findITerm D] getNet] getName] [[$flop findITerm D] getNet]
  lassign [$flop getLocation] x y
  insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [list $pin] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name capture_hold_$index -net_name capture_hold_$index
  incr index
}
set index 0
foreach name $names {
  set pin [dict get $failing $name]
  set inst [$block findInst capture_hold_$index]
  foreach cell $delay_cells {
    set slacks [pin_slacks $pin]
    set worst [tcl::mathfunc::min {*}$slacks]
    if {$worst >= $margin || $cell eq [lindex $delay_cells end]} {
      break
    }
    set next [lindex $delay_cells [expr {[lsearch $delay_cells $cell] + 1}]]
    $inst swapMaster [[ord::get_db] findMaster $next]
  }
  set slacks [pin_slacks $pin]
  utl::info FLW 73 [format "after  %-50s %-32s ss %7.3f tt %7.3f ff %7.3f" $name \
    [[$inst getMaster] getName] {*}$slacks]
  if {[tcl::mathfunc::min {*}$slacks] < $margin} {
    utl::warn FLW 74 "$name stays under the margin of $margin ns"
  }
  incr index
}

# PLACEMENT OF NEW CELLS
# Cells of release 1.1 are locked, so only the new cells are legalized.
proc changed_cells {block before} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend changed $inst
      continue
    }
    lassign [dict get $before $name] master location
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
      lappend changed $inst
    }
  }
  return $changed
}
set held {}
set changed [changed_cells $block $before]
foreach inst [$block getInsts] {
  if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
source $flow_dir/place_padding.tcl
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# REROUTE
# The D nets that now end at a delay cell, and the new nets, lose their
# wires and are routed again.
set touched $old_nets
set changed [changed_cells $block $before]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set moved [expr {[llength $changed] - [llength $names]}]
utl::info FLW 60 "[llength $changed] cells new or changed ($moved existing cells moved), [dict size $touched] nets rerouted"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_WORK_DIR)/eco_route_drc.rpt -verbose 1
check_antennas

# FILL AND SUPPLIES
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement
global_connect

write_db $::env(ECO_OUTPUT_ODB)
