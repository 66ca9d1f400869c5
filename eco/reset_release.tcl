set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]

# LIBRARIES
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
set_dont_use {*probe* *lpflow*}

read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]
source $::env(ECO_SET_RC)

# PARASITICS
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
}

# CONSTRAINTS
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# RESET PATHS BEFORE
proc reset_paths {} {
  foreach corner {slow fast} {
    report_checks -from [get_ports hresetn] -corner $corner -path_delay min_max \
      -group_path_count 20 -endpoint_path_count 1 -format end -digits 3
  }
}
reset_paths

# CELLS BEFORE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
source $flow_dir/route_layers.tcl
global_route -start_incremental

# BRIDGE RESET VIEW
# The bridge synchronizer's first stage moves from the hresetn port to the
# slave's synchronized reset. Every RESET_B net of the slave's flops carries
# that reset, so the stage takes the one whose driver is nearest.
set first_stage [$block findInst {u_bridge.u_hresetn_sync.stage1$_DFF_PP0_}]
set first_data [$first_stage findITerm D]
set port_net [$first_data getNet]
set stage_x [lindex [$first_stage getLocation] 0]
set stage_y [lindex [$first_stage getLocation] 1]
set reset_net NULL
set best_distance 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match {u_host.*} $name] || [string match {u_host.held_valid*} $name]} {
    continue
  }
  set reset_pin [$inst findITerm RESET_B]
  if {$reset_pin eq "NULL" || [$reset_pin getNet] eq "NULL"} {
    continue
  }
  set net [$reset_pin getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  set distance [expr {abs($x - $stage_x) + abs($y - $stage_y)}]
  if {$reset_net eq "NULL" || $distance < $best_distance} {
    set reset_net $net
    set best_distance $distance
  }
}
if {$reset_net eq "NULL"} {
  utl::error FLW 63 "no RESET_B net of the AHB slave found"
}
$first_data disconnect
$first_data connect $reset_net
utl::info FLW 64 "[$first_stage getName]/D moved from [$port_net getName] to [$reset_net getName], driver [format %.1f [expr {$best_distance / 1000.0}]] um away"

# REMOVAL MARGIN AT THE HELD FLAG
# hresetn reaches the held address-phase flag 0.02 to 0.03 ns after its
# removal window at every corner. A delay cell ahead of its clear pin gives
# it the margin of the rest of the layout, and recovery keeps some 12 ns.
set flag [$block findInst {u_host.held_valid$_DFFE_PN0P_}]
lassign [$flag getLocation] flag_x flag_y
insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd1_1 \
  -load_pins [get_pins {u_host.held_valid$_DFFE_PN0P_/RESET_B}] \
  -location [list [expr {$flag_x / 1000.0}] [expr {$flag_y / 1000.0}]] \
  -buffer_name held_valid_reset_delay -net_name held_valid_reset

# HOLD
repair_timing -hold -hold_margin 0.0 -verbose

# PLACEMENT OF NEW CELLS
# Cells of release 1.0 are locked, so only the new cells are legalized.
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
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# REROUTE
# Nets on new or changed cells, and both nets of the rewired pin, lose
# their wires and are routed again.
set touched [dict create [$port_net getName] $port_net [$reset_net getName] $reset_net]
foreach inst [changed_cells $block $before] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
utl::info FLW 60 "[llength [changed_cells $block $before]] cells new or changed, [dict size $touched] nets rerouted: [dict keys $touched]"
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

# RESET PATHS AFTER
# The rerouted nets are estimated from their routes here, and sign-off
# extracts them.
estimate_parasitics -global_routing
reset_paths
