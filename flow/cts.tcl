source [file join [file dirname [info script]] place_padding.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_mux {port} {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match *mux2* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  utl::error FLW 40 "no clock multiplexer behind port $port"
}

# ROOT MULTIPLEXERS
# The placer leaves the multiplexers among their loads, and the tree builder
# then spends a clkbuf_16 on the wire from the port (0.4 ns at ss). Each one
# goes against its port instead, so the tree starts at the edge.
set core [$block getCoreArea]
foreach port {core_clk hclk tb_clk} {
  set mux [clock_mux $port]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  $mux setLocation [expr {[$core xMin] + 10 * $dbu}] [$box yMin]
  $mux setPlacementStatus PLACED
  utl::info FLW 41 "[$mux getName] moved to its port $port"
}

# The CORE_CLK multiplexer drives the trunk inverter (0.038 pF of input), on
# which a mux2_4 takes 0.13 ns more than on a clkbuf_16 at ss (90 MHz grade).
# A mux2_8 gives back 0.09 ns of that on every CORE_CLK and SCAN_CLK register.
[clock_mux core_clk] swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__mux2_8]

# SCAN CLOCK INPUT
# The input buffer on scan_clk was left 160 um up from its port, outside the
# southwest region, and fed the three multiplexers back down that wire
# (0.45 ns more on SCAN_CLK than on CORE_CLK at ss). It joins the region
# beside its port as a clkbuf_8 and is kept from the repair, which took it
# down to buf_1 (0.31 ns and 0.3 ns of slew into the multiplexers).
set scan_port [$block findBTerm scan_clk]
set box [[lindex [$scan_port getBPins] 0] getBBox]
set scan_buffers {}
foreach iterm [[$scan_port getNet] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match *__buf_* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
    $inst setLocation [expr {[$core xMin] + 10 * $dbu}] [$box yMin]
    $inst setPlacementStatus PLACED
    [$block findRegion southwest] addInst $inst
    lappend scan_buffers $inst
    utl::info FLW 45 "[$inst getName] moved to its port scan_clk"
  }
}

# The CORE_CLK multiplexer takes scan_clk from the port itself, beside the
# buffer, so that SCAN_CLK reaches the deepest tree without the buffer's
# 0.17 ns at ss. The buffer keeps the HCLK and TBCLK multiplexers.
set core_scan_input [[clock_mux core_clk] findITerm A1]
$core_scan_input disconnect
$core_scan_input connect [$scan_port getNet]

# SRAM CLOCK PINS
# The macro pins leave the tree here and get a branch of their own once the
# register trees stand. Built with them, the whole CORE_CLK tree waited for
# the upper SRAM row, 1.9 mm from the root, and came out at 5.6 ns at ss.
set ::sram_clock_pins {}
set core_root [[[clock_mux core_clk] findITerm X] getNet]
foreach iterm [$core_root getITerms] {
  if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
    lappend ::sram_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
utl::info FLW 42 "[llength $::sram_clock_pins] SRAM clock pins held back"

# CLOCK GATES
# An sdlclkp_1 reaches 0.55 ns of slew at ss on its 12 to 14 flops. Each
# gate is sized to sdlclkp_4 and kept there, because the repair after the
# tree took 268 of them back to sdlclkp_1 and unbalanced the gated branches
# (routed skew 0.58 ns at ss against 0.31 ns from the tree builder).
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set gates {}
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    lappend gates $inst
  }
}
utl::info FLW 43 "[llength $gates] clock gates sized to sdlclkp_4"

# CORE_CLK TRUNK
# The tree builder reached the middle of the logic band in three clkbuf_16
# stages that zigzagged over 2.2 mm (1.7 ns at ss). The trunk is placed by
# hand instead. One driver beside the multiplexer drives a single wire to
# three taps, each at the centroid of a third of the CORE_CLK registers
# (split by x), and the tree builder starts at the taps.
#
# Driver and taps are clkinv_16, and the two inversions keep the clock's
# polarity at the taps. As clkbuf_16 the driver took 0.68 ns on the
# 0.58 pF trunk at ss and left 0.91 to 0.96 ns of slew at the taps, which
# then took 0.72 to 0.81 ns each (run R13); on the 90 MHz grade's trunk,
# inverters switch the taps 0.4 ns earlier.
set inverter_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
set sinks {}
foreach iterm [$core_root getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set loads [list $inst]
  if {[string match *dlclkp* [[$inst getMaster] getName]]} {
    set loads {}
    foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$gated isInputSignal]} {
        lappend loads [$gated getInst]
      }
    }
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign [$load getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $loads]
  lappend sinks [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count $iterm]
}
set sinks [lsort -real -index 0 $sinks]
set register_count 0
foreach sink $sinks {
  incr register_count [lindex $sink 2]
}

set trunk_net [odb::dbNet_create $block core_clock_trunk]
$trunk_net setSigType CLOCK
set trunk_driver [odb::dbInst_create $block $inverter_master core_clock_trunk_driver]
[$trunk_driver findITerm A] connect $core_root
[$trunk_driver findITerm Y] connect $trunk_net
set mux [clock_mux core_clk]
lassign [$mux getLocation] x y
$trunk_driver setLocation [expr {$x + [[$mux getMaster] getWidth]}] $y
$trunk_driver setPlacementStatus PLACED

# The trunk driver joins the southwest region, or legalization pushes it
# 180 um up and out of the region, on a wire from the multiplexer.
[$block findRegion southwest] addInst $trunk_driver

# Routed at ss, the trunk without a rule reached 1.07 ns of slew at the east
# tap and took 1.0 ns. Its delay is set by the driver on the wire's
# capacitance, so the rule doubles the spacing only, against the coupling to
# neighbours. With double width as well, slew at the east tap rose to
# 1.27 ns.
create_ndr -name clock_trunk -spacing {met3:met4 *2}
assign_ndr -ndr clock_trunk -net core_clock_trunk

set tap_count 3
set taps {}
set next 0
set assigned 0
for {set tap 0} {$tap < $tap_count} {incr tap} {
  set tap_net [odb::dbNet_create $block core_clock_tap_$tap]
  $tap_net setSigType CLOCK
  set tap_driver [odb::dbInst_create $block $inverter_master core_clock_tap_driver_$tap]
  [$tap_driver findITerm A] connect $trunk_net
  [$tap_driver findITerm Y] connect $tap_net
  set limit [expr {$tap == $tap_count - 1 ? $register_count : ($tap + 1) * $register_count / $tap_count}]
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  while {$next < [llength $sinks] && $assigned + $count < $limit} {
    lassign [lindex $sinks $next] sink_x sink_y sink_count iterm
    $iterm disconnect
    $iterm connect $tap_net
    set sum_x [expr {$sum_x + $sink_x * $sink_count}]
    set sum_y [expr {$sum_y + $sink_y * $sink_count}]
    incr count $sink_count
    incr next
  }
  incr assigned $count
  set tap_x [expr {round($sum_x / $count)}]
  set tap_y [expr {round($sum_y / $count)}]
  $tap_driver setLocation $tap_x $tap_y
  $tap_driver setPlacementStatus PLACED
  lappend taps $tap_driver
  utl::info FLW 44 [format "CORE_CLK tap %d at (%.0f, %.0f) um, %d registers" \
    $tap [expr {double($tap_x) / $dbu}] [expr {double($tap_y) / $dbu}] $count]
}

# The tree builder would otherwise copy the multiplexers out to the
# registers and run the port nets after them through buffers.
detailed_placement
foreach port {core_clk hclk tb_clk} {
  set mux [clock_mux $port]
  $mux setPlacementStatus FIRM
  set_dont_touch [$mux getName]
}
# The tree builder would otherwise put a repeater on the trunk wire, which
# costs a stage (0.45 ns at ss) for no gain in slew at the registers.
foreach inst [concat [list $trunk_driver] $taps] {
  $inst setPlacementStatus FIRM
  set_dont_touch [$inst getName]
}
set_dont_touch [get_nets core_clock_trunk]
foreach inst [concat $gates $scan_buffers] {
  set_dont_touch [$inst getName]
}

# TREES
# Trees are built from the clock sources, so that the nets behind the clock
# gates get buffers too. Under -clk_nets those nets stay as they are, and a
# gate whose 16 flops spread over 800 um gave 1.7 ns of slew at the flops.
#
# Leaves take up to 30 sinks within 150 um. With the builder's own
# clustering every tap had five or six levels below it, and the registers
# came out at 3.44 to 3.64 ns at ss in the placement estimate; with these
# clusters one level goes, and they come out at 3.23 to 3.40 ns.
set ::env(CTS_ARGS) [list \
  -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) \
  -sink_clustering_size 30 -sink_clustering_max_diameter 150 \
  -apply_ndr half]
