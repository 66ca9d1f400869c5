# SCAN ENABLE ECO
# The scan enable trunk (eco/scan_en_tree.tcl) on a routed database. Only
# new and resized cells move, only their nets are routed again, and
# antennas are repaired with diodes alone.
#
# With ECO_HOLD_WIRING set (release 2.1), every other net keeps its wires
# through the route (eco/held_wiring.tcl): the nets named in the file
# ECO_GUARD_NETS and the clock nets keep their neighbouring tracks free of
# new wire, new cells stay off their metal, and antennas are cured by
# bridges alone.
set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
set hold_wiring [info exists ::env(ECO_HOLD_WIRING)]
if {$hold_wiring} {
  source [file join [file dirname [file normalize [info script]]] held_wiring.tcl]
}

# LIBRARIES, LAYOUT AND PARASITICS
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty $lib
}
set_dont_use {*probe* *lpflow*}
read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]
source $::env(ECO_SET_RC)
read_spef $::env(ECO_SPEF_SLOW)

# CONSTRAINTS
# The release's capture mode, in which scan_en switches.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# FIGURES BEFORE
# The figures after the stage come from the extracted layout, since the
# root net keeps its old parasitics in this session.
set worst 0.0
set over 0
foreach inst [$block getInsts] {
  if {[string match scan_en_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        set worst [expr {max($worst, $slew)}]
        if {$slew > 1.5} {
          incr over
        }
      }
    }
  }
}
utl::info FLW 84 [format "before: worst slew at the scan enable tree's inputs %.3f ns at ss, %d over 1.5 ns" $worst $over]

# CELLS BEFORE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

source [file join [file dirname [file normalize [info script]]] scan_en_tree.tcl]

# PLACEMENT
remove_fillers
source $flow_dir/route_layers.tcl
global_route -start_incremental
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
set changed [changed_cells $block $before]
set held {}
foreach inst [$block getInsts] {
  if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
source $flow_dir/place_padding.tcl
detailed_placement
if {$hold_wiring} {
  set guarded [held_guarded $block $::env(ECO_GUARD_NETS)]
  held_move_cells $block $before $guarded
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# REROUTE
# The root net keeps its driver but loses every load, so it is routed again
# with the rest.
set touched [dict create]
foreach inst [changed_cells $block $before] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict set touched [$se_root_net getName] $se_root_net
utl::info FLW 60 "[llength [changed_cells $block $before]] cells new or changed, [dict size $touched] nets rerouted"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set route_options {}
if {$hold_wiring} {
  set tech [[ord::get_db] getTech]
  held_release $block $before $guarded touched
  set lanes [held_lanes $block $tech [held_names $::env(ECO_GUARD_NETS)] $touched]
  set held_nets [held_hold $block $touched]
  set route_options -bridge_antennas
}

# Detailed routing is capped at 24 iterations a start and 300 s. The nets
# named in the violations left after a capped route lose their wires and are
# routed again, up to three times; a route that still ends with violations
# stops the stage.
set drc_file $::env(ECO_WORK_DIR)/scan_en_route_drc.rpt
proc drc_nets {file} {
  set names {}
  set count 0
  set in [open $file r]
  while {[gets $in line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  close $in
  return [list $count $names]
}
detailed_route -output_drc $drc_file -verbose 1 -droute_end_iter 24 -droute_time_limit 300 {*}$route_options
if {$hold_wiring} {
  # The violations are counted on the wires as they stand, lanes gone.
  held_give_back $held_nets $lanes
  detailed_route -check_only -output_drc $drc_file -verbose 1
}
set attempts 0
lassign [drc_nets $drc_file] count names
while {$count > 0 && $attempts < 3} {
  incr attempts
  utl::info FLW 72 "$count violations left; attempt $attempts routes again the [llength $names] nets that they name"
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_file -verbose 1 -droute_end_iter 24 -droute_time_limit 300 {*}$route_options
  lassign [drc_nets $drc_file] count names
}
if {$count > 0} {
  utl::error FLW 73 "$count routing violations left after $attempts attempts; see $drc_file"
}

set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas -ratio_margin 30 -diode_only
  detailed_route -output_drc $drc_file -verbose 1 -droute_end_iter 24 -droute_time_limit 300 {*}$route_options
  incr rounds
}

# FILL AND SUPPLIES
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement
global_connect

write_db $::env(ECO_OUTPUT_ODB)
