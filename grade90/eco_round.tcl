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
# The routed layout is extracted outside this session, as sign-off extracts
# it. The router's own extraction left the wire capacitance out of long nets
# into the SRAM pins (0 fF against 0.3 pF in sign-off), so its slew repair
# passed antenna-load gates that sign-off read at 1.57 ns.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
}

# CONSTRAINTS
# Port budgets follow the built trees, so the flag is set before the mode's
# constraints are read.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# FIGURES BEFORE
# The round's reading of the layout, for comparison with sign-off.
proc round_figures {} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  set slew_misses [sta::max_slew_violation_count]
  set cap_misses [sta::max_capacitance_violation_count]
  utl::info FLW 62 [format "worst setup slack %.3f ns, worst hold slack %.3f ns, %d slew and %d capacitance misses" \
    $setup $hold $slew_misses $cap_misses]
}
round_figures
report_check_types -max_slew -max_capacitance -violators -digits 3

# CELLS BEFORE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

remove_fillers
source $flow_dir/route_layers.tcl
global_route -start_incremental

# SLEW
# Antenna repair leaves gates with an open output on long nets, and some of
# them see more than the library's 1.5 ns of slew at ss.
repair_design

# SETUP
# A round in the functional mode also repairs setup at ss, against the
# extracted wires that the flow's last repair did not see.
if {$::env(ECO_SETUP_MARGIN) ne ""} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
}

# HOLD
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
round_figures

# SCAN PORT BUFFERS
# A scan input whose buffer a repair took out gets one again, as every
# other port has one.
set port_buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match "scan_in*" $name]} {
    continue
  }
  set net [$bterm getNet]
  set bare {}
  foreach iterm [$net getITerms] {
    if {![string match "sky130_fd_sc_hd__*buf_*" [[[$iterm getInst] getMaster] getName]]} {
      lappend bare $iterm
    }
  }
  if {$bare eq {}} {
    continue
  }
  set index [string trim [string range $name 7 end] {[]}]
  set buffer [odb::dbInst_create $block $port_buffer_master scan_in_buf_eco_$index]
  set buffered [odb::dbNet_create $block scan_in_${index}_eco_buffered]
  foreach iterm $bare {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {max([$box xMin], [$core xMin])}] [expr {max([$box yMin], [$core yMin])}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 61 "buffer added at $name"
}

# Only new and resized cells move, so the routed neighbours keep their wires.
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
# Every net on a new, resized or moved cell loses its wire and is routed
# again, with the rest of the wiring kept.
set touched [dict create]
foreach inst [changed_cells $block $before] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set new_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr new_cells
  }
}
utl::info FLW 60 "[llength [changed_cells $block $before]] cells new or changed ($new_cells new), [dict size $touched] nets rerouted"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_WORK_DIR)/eco_route_drc.rpt -verbose 1

# ANTENNAS
# Rerouted long nets can break the rules again, so diodes go in and the
# router runs once more while the check still finds a violation.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas -ratio_margin 30
  detailed_route -output_drc $::env(ECO_WORK_DIR)/eco_route_drc.rpt -verbose 1
  incr rounds
}

# FILL AND SUPPLIES
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement
global_connect

write_db $::env(ECO_OUTPUT_ODB)
