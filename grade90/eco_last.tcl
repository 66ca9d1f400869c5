# LAST ECO ROUND
# The third round on the routed database mends what the checks of the final
# layout still find after the func and shift rounds, each at its cause:
#
# - Antenna readings at SRAM pins. The antenna checker that reads the final
#   DEF (OpenROAD's check_antennas, run by make on this round's input)
#   judges a macro pin whose lowest via lies inside the pin shape as holding
#   only its own gate, so a long met4 branch of the same net counts against
#   0.06 um2 of gate (13846 against 400 at code bank 0's din0[10] in run
#   S5). The router's checker sums the whole net and reads 1626 against 3135.
#   Each pin so read gets a buffer of its own beside the macro edge, so that
#   its net is a short stub under either reading.
# - Slew over 1.5 ns at ss on long branches that repair could not buffer,
#   since all signal layers are closed over the SRAMs (EST-0332). The loads
#   at the far end get a buffer on the branch's routed wire, about as far
#   from the driver as from them. A far end that holds only the router's
#   antenna-load cells (diodes, and gates whose output is open) is not
#   buffered: those cells are removed and the net keeps its wires. The
#   antenna checks after the round, the router's and OpenROAD's on the
#   final DEF, judge the net without them. Moved beside the driver or to
#   half the branch instead, they crowded a spot that global routing read at
#   130% (detailed routing did not converge), or the rerouted net took a new
#   diode at its far end, over the slew limit again (ANTENNA_104, 1.70 ns).
#
# Only new, resized or moved cells move, only their nets are routed again,
# and antennas are cured by the route's metal bridges, then by diodes alone,
# since the router's repeaters and load gates on long nets are what broke
# the slew limit. Left to its own cure, the route put a load gate back on a
# branch whose gates this round had removed (run R13).

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]

# LIBRARIES, LAYOUT AND PARASITICS
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty $lib
}
set_dont_use {*probe* *lpflow*}
read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_SET_RC)
read_spef $::env(ECO_SPEF_SLOW)

proc round_figures {} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  utl::info FLW 62 [format "worst setup slack %.3f ns, worst hold slack %.3f ns, %d slew and %d capacitance misses" \
    $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# CELLS BEFORE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# GEOMETRY
# Keep-out boxes: each macro with a halo of 10 um, in database units.
set halo [expr {10 * $dbu}]
set keepout {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set core [$block getCoreArea]
proc legal_point {x y} {
  global keepout core
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
    return 0
  }
  foreach box $keepout {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The point on either L-shaped path from driver to load nearest to half its
# length that no macro covers, or {} when none is.
proc half_point {from to} {
  lassign $from xd yd
  lassign $to xl yl
  set length [expr {abs($xl - $xd) + abs($yl - $yd)}]
  set best {}
  set best_offset {}
  foreach corner [list [list $xl $yd] [list $xd $yl]] {
    lassign $corner xc yc
    set first [expr {abs($xc - $xd) + abs($yc - $yd)}]
    for {set step 0} {$step <= 40} {incr step} {
      set s [expr {$length * $step / 40.0}]
      if {$s <= $first} {
        set t [expr {$first > 0 ? $s / double($first) : 0}]
        set x [expr {$xd + $t * ($xc - $xd)}]
        set y [expr {$yd + $t * ($yc - $yd)}]
      } else {
        set rest [expr {$length - $first}]
        set t [expr {$rest > 0 ? ($s - $first) / double($rest) : 0}]
        set x [expr {$xc + $t * ($xl - $xc)}]
        set y [expr {$yc + $t * ($yl - $yc)}]
      }
      if {$step < 4 || $step > 36 || ![legal_point $x $y]} {
        continue
      }
      set offset [expr {abs($s - $length / 2.0)}]
      if {$best_offset eq "" || $offset < $best_offset} {
        set best [list [expr {round($x)}] [expr {round($y)}]]
        set best_offset $offset
      }
    }
  }
  return $best
}

# The point on the net's routed wire that lies about as far from the driver
# as from the load, which no macro covers, or {} when the net has no wire or
# no such point. A new buffer there keeps the route's own corridor: net42828
# of S5 runs north round the crowded tops of the register banks, and a
# buffer put on the straight path between its ends drew the new wires
# through the north-west corner of bank A, where detailed routing did not
# converge.
proc route_point {net from to} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  lassign $from xd yd
  lassign $to xl yl
  set best {}
  set best_gap {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    if {![legal_point $x $y]} {
      continue
    }
    set gap [expr {abs((abs($x - $xd) + abs($y - $yd)) - (abs($xl - $x) + abs($yl - $y)))}]
    if {$best_gap eq "" || $gap < $best_gap} {
      set best [list $x $y]
      set best_gap $gap
    }
  }
  return $best
}

# CONSTRAINTS
# Port budgets follow the built trees, so the flag is set before the mode's
# constraints are read.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
round_figures

# SLEW AT SS
# Sign-off reads slew at every pin that is not held constant in the mode,
# while this tool leaves out pins whose path ends untimed: in func the scan
# data pins read nothing here, where S5 read 1.80 ns at one of them. So slew
# is read twice, in func and with scan_mode and scan_en at 1 as in shift,
# and every standard-cell pin over ECO_SLEW_LIMIT, the library's 1.5 ns, is
# taken. Two designed structures are left as built. The second reading also
# reports the scan enable tree (the cells scan_en_* that scan stitching
# builds), which is constant in every mode and which sign-off does not
# judge; its slew stands as a known weakness for an at-speed capture. And
# both readings put one net of the channel strip (strip_*) at 1.69 ns, where
# sign-off read it under 1.5 ns in S5; rerouted, it did not route clean in
# the strip's crowded corridor.
set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
proc slew_violators {} {
  set pins {}
  sta::with_output_to_variable text {report_check_types -max_slew -violators -digits 3}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}
set slew_pins [slew_violators]
set_case_analysis 1 [get_ports {scan_mode scan_en}]
unset_case_analysis [get_ports {scan_in[*]}]
foreach name [slew_violators] {
  if {$name ni $slew_pins} {
    lappend slew_pins $name
  }
}
set_case_analysis 0 [get_ports {scan_mode scan_en scan_in[*]}]
set handled {}
set slew_buffers 0
set removed_gates 0
foreach name $slew_pins {
  set slash [string last / $name]
  # An output port reads the slew of its driver's net into the port's load;
  # sign-off judges ports against their own limits, so none is buffered here.
  if {$slash < 0} {
    utl::warn FLW 91 "slew at port $name is left to the port's own limits"
    continue
  }
  # A pin at the far end of a branch already handled may be gone with its
  # antenna-load cell.
  if {$name in $handled} {
    continue
  }
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 66 "slew report names $name, which the layout does not hold"
  }
  # The SRAM pins keep their views' own limits, which the tighter bound
  # does not stand for.
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
    continue
  }
  set net [$iterm getNet]
  set driver {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver eq ""} {
    utl::warn FLW 67 "[$net getName] has no driving cell; its slew is left as it is"
    continue
  }
  if {[string match scan_en_* [[$driver getInst] getName]] || [string match strip_* [[$driver getInst] getName]]} {
    continue
  }
  # The far end: the violating pin and every load within 50 um of it.
  lassign [iterm_center $iterm] xv yv
  set far {}
  set load_gates_only 1
  foreach other [$net getITerms] {
    if {$other eq $driver} {
      continue
    }
    lassign [iterm_center $other] xo yo
    if {abs($xo - $xv) + abs($yo - $yv) <= 50 * $dbu} {
      lappend far $other
      lappend handled [sta::get_full_name [sta::find_pin [iterm_name $other]]]
      set output_open 1
      foreach out [[$other getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set output_open 0
        }
      }
      if {!$output_open || [[[$other getInst] getMaster] isBlock]} {
        set load_gates_only 0
      }
    }
  }
  set from [iterm_center $driver]
  set point [route_point $net $from [list $xv $yv]]
  if {$point eq ""} {
    set point [half_point $from [list $xv $yv]]
  }
  if {$point eq ""} {
    utl::warn FLW 69 "no legal point on the branch of [$net getName] to $name; its slew is left as it is"
    continue
  }
  if {$load_gates_only} {
    foreach other $far {
      set gate [$other getInst]
      utl::info FLW 68 "antenna-load cell [$gate getName] of [$net getName] removed, its input over the slew limit"
      odb::dbInst_destroy $gate
      incr removed_gates
    }
    continue
  }
  set loads {}
  foreach other $far {
    lappend loads [sta::get_full_name [sta::find_pin [iterm_name $other]]]
  }
  incr slew_buffers
  # Designed nets (the DE read, the strip, the reset trees) are held from
  # repair by dont_touch; the buffer goes in with their cells and net freed
  # for the moment and held again after.
  set held_objects {}
  foreach object [concat [list $net] [lmap other $far {$other getInst}]] {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held_objects $object
    }
  }
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $loads \
    -location [list [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]] \
    -buffer_name eco_slew_$slew_buffers -net_name eco_slew_$slew_buffers
  foreach object $held_objects {
    $object setDoNotTouch 1
  }
  utl::info FLW 70 [format "buffer at (%.1f, %.1f) um, half the branch of %s to %d far loads from %s" \
    [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}] [$net getName] [llength $loads] $name]
}
# ANTENNA READINGS AT MACRO PINS
# The report lists each pin of a violating net; a pin is read as violating
# when a line of its block carries VIOLATED.
set antenna_pins {}
set pin ""
set report [open $::env(ECO_ANTENNA_REPORT) r]
while {[gets $report line] >= 0} {
  if {[regexp {^\s*Pin:\s+(\S+)\s+\(} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*Net:} $line]} {
    set pin ""
  } elseif {$pin ne "" && [string match "*VIOLATED*" $line] && $pin ni $antenna_pins} {
    lappend antenna_pins $pin
  }
}
close $report
set pin_buffers 0
foreach pin $antenna_pins {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 63 "antenna report names $pin, which the layout does not hold"
  }
  if {![[$inst getMaster] isBlock]} {
    utl::warn FLW 64 "antenna reading at $pin, a standard cell, is left to the router's repair"
    continue
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  lassign [iterm_center $iterm] x y
  set box [$inst getBBox]
  # A buffer 5 um outside the macro edge nearest the pin.
  set margin [expr {5 * $dbu}]
  set sides [list \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $margin}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $margin}]] \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $margin}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $margin}] $y]]
  lassign [lindex [lsort -real -index 0 $sides] 0] -> bx by
  incr pin_buffers
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins [list [sta::get_full_name [sta::find_pin [iterm_name $iterm]]]] \
    -location [list [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}]] \
    -buffer_name eco_antenna_pin_$pin_buffers -net_name eco_antenna_pin_$pin_buffers
  utl::info FLW 65 "buffer beside $pin for its antenna reading"
}

utl::info FLW 71 "[llength $antenna_pins] antenna readings at pins, $pin_buffers pin buffers; [llength $slew_pins] slew misses, $slew_buffers branch buffers, $removed_gates antenna-load cells removed"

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
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# REROUTE
set touched [dict create]
foreach inst [changed_cells $block $before] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
utl::info FLW 60 "[llength [changed_cells $block $before]] cells new or changed, [dict size $touched] nets rerouted"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Detailed routing is capped at 24 iterations a start and 300 s. The spot
# where new wires cross the north-west corner of register bank A, which global
# routing already read at 130% of what detailed routing can fill, kept the
# router restarting between 2 and 19 violations for over 15 minutes. The
# nets named in the violations left after a capped route lose their wires
# too and are routed again with the rest held, up to three times; a route
# that still ends with violations stops the stage.
set drc_file $::env(ECO_WORK_DIR)/last_route_drc.rpt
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
detailed_route -output_drc $drc_file -verbose 1 -droute_end_iter 24 -droute_time_limit 300 -bridge_antennas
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
  detailed_route -output_drc $drc_file -verbose 1 -droute_end_iter 24 -droute_time_limit 300 -bridge_antennas
  lassign [drc_nets $drc_file] count names
}
if {$count > 0} {
  utl::error FLW 73 "$count routing violations left after $attempts attempts; see $drc_file"
}

set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas -ratio_margin 30 -diode_only
  detailed_route -output_drc $drc_file -verbose 1 -droute_end_iter 24 -droute_time_limit 300 -bridge_antennas
  incr rounds
}

# FIGURES AFTER
# Against the input round's parasitics, with the new wires estimated.
round_figures

# FILL AND SUPPLIES
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement
global_connect

write_db $::env(ECO_OUTPUT_ODB)
