source [file join [file dirname [info script]] place_padding.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc clock_root_net {port} {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match *mux2* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  utl::error FLW 40 "no clock multiplexer behind port $port"
}

proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A trunk buffer goes on a row site near the wanted point; detailed
# placement settles any overlap before the tree is built.
proc trunk_buffer {name x y input_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set inst [odb::dbInst_create $block $master $name]
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output_net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend ::clock_trunk_nets [$output_net getName]
  return $output_net
}

set ::clock_trunk_nets {}
set ::sram_clock_pins {}

# ROOTS
set core_root [clock_root_net core_clk]
set host_root [clock_root_net hclk]
set time_root [clock_root_net tb_clk]

# SRAM CLOCK PINS
# The macro pins leave the tree for now and are hung on the leaves of their
# address registers once the tree stands. Built with them, the tree gives
# the macros a branch of their own and clocks them far from those registers.
set register_sinks {}
foreach iterm [sinks_of $core_root] {
  if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
    lappend ::sram_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  } else {
    lappend register_sinks $iterm
  }
}
utl::info FLW 41 "CORE_CLK: [llength $register_sinks] sinks, [llength $::sram_clock_pins] SRAM clock pins held back"

# TRUNK GEOMETRY
# Taps sit in equal strips across the sinks' span. The trunk runs from the
# root to the middle of the span, and the last trunk buffer drives all taps,
# so every tap is the same number of buffers from the root. A branch level
# between them put the taps 0.34 ns later at ss.
set tap_count $::env(CLOCK_TAPS)
set step_limit [expr {$::env(CLOCK_TRUNK_STEP) * $dbu}]
set x_min 1e12
set x_max -1e12
set y_sum 0.0
foreach iterm $register_sinks {
  lassign [pin_location $iterm] x y
  set x_min [expr {min($x_min, $x)}]
  set x_max [expr {max($x_max, $x)}]
  set y_sum [expr {$y_sum + $y}]
}
set trunk_y [expr {$y_sum / [llength $register_sinks]}]
set strip [expr {($x_max - $x_min) / double($tap_count)}]
set middle_x [expr {($x_min + $x_max) / 2.0}]

lassign [pin_location [$core_root getFirstOutput]] root_x root_y

# TRUNK
set net [trunk_buffer clock_trunk_root $root_x $root_y $core_root]
set hops [expr {int(ceil(hypot($middle_x - $root_x, $trunk_y - $root_y) / $step_limit))}]
for {set hop 1} {$hop <= $hops} {incr hop} {
  set fraction [expr {double($hop) / $hops}]
  set x [expr {$root_x + $fraction * ($middle_x - $root_x)}]
  set y [expr {$root_y + $fraction * ($trunk_y - $root_y)}]
  set net [trunk_buffer clock_trunk_$hop $x $y $net]
}
set middle_net $net

# TAPS
set tap_nets {}
for {set tap 0} {$tap < $tap_count} {incr tap} {
  set tap_x [expr {$x_min + ($tap + 0.5) * $strip}]
  lappend tap_nets [trunk_buffer clock_tap_$tap $tap_x $trunk_y $middle_net]
}

foreach iterm $register_sinks {
  lassign [pin_location $iterm] x y
  set tap [expr {min($tap_count - 1, int(($x - $x_min) / $strip))}]
  $iterm disconnect
  $iterm connect [lindex $tap_nets $tap]
}
foreach net $tap_nets {
  utl::info FLW 42 "[$net getName]: [llength [sinks_of $net]] sinks"
}

# TRUNK WIRES
# Trunk nets are long, so they get twice the width and spacing on met3 and
# met4. The leaf trees are left to the tree builder's own rules.
create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
foreach name $::clock_trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}

# CLOCK GATES
# Each gate drives its 16 flops directly. At size 4 the edge stays sharp
# enough without a buffer behind it, which saves a level on the gated
# branches, and the tree builder balances them against the free flops.
set gate_master [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
set gates 0
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdlclkp_\[12\] [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
utl::info FLW 44 "$gates clock gates sized to sdlclkp_4"

detailed_placement
foreach name $::clock_trunk_nets {
  set driver [[[$block findNet $name] getFirstOutput] getInst]
  $driver setPlacementStatus FIRM
}

# LEAF TREES
set leaf_nets [concat [lmap net $tap_nets {$net getName}] [$host_root getName] [$time_root getName]]
utl::info FLW 43 "clock tree on [llength $leaf_nets] nets"

set ::env(CTS_ARGS) [list -clk_nets $leaf_nets \
  -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -apply_ndr none]
