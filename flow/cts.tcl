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

# The tree builder would otherwise copy the multiplexers out to the
# registers and run the port nets after them through buffers.
detailed_placement
foreach port {core_clk hclk tb_clk} {
  set mux [clock_mux $port]
  $mux setPlacementStatus FIRM
  set_dont_touch [$mux getName]
}

# TREES
# Trees are built from the clock sources, so that the nets behind the clock
# gates get buffers too. Under -clk_nets those nets stay as they are, and a
# gate whose 16 flops spread over 800 um gave 1.7 ns of slew at the flops.
set ::env(CTS_ARGS) [list \
  -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) \
  -apply_ndr half]
