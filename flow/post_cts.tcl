set block [ord::get_db_block]

# The tree builder may put a buffer between the port and its multiplexer.
proc clock_root_net {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *mux2* $master]} {
        return [[$inst findITerm X] getNet]
      }
      if {[string match *clkbuf* $master] && [$iterm isInputSignal]} {
        set next [[$inst findITerm X] getNet]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  utl::error FLW 50 "no clock multiplexer behind port $port"
}

proc register_clock_pins {clock} {
  return [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc latest_arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

# The multiplexers were kept out of reach of the tree builder only.
foreach port {core_clk hclk tb_clk} {
  unset_dont_touch [[[clock_root_net $port] getFirstOutput] getInst]
}

# SRAM CLOCK BRANCHES
# Each macro clock pin hangs on a clkbuf_16 beside the CORE_CLK tap nearest
# to it along x, one for the pins north of the tap and one for those south
# of it, and each of those gets a small tree of its own. From one root
# beside the multiplexer the branch crossed 4 mm to the far clk1 pins of the
# upper row and arrived at 3.6 ns at ss, later than the registers, once the
# register trees were shortened. With the register bank and the upper row
# on one branch, the tree split in the upper row and ran back 1.1 mm to the
# bank, whose clock then came at 3.90 ns at ss (run R13). The branches are
# delayed at their roots to the registers' mean below.
set tap_drivers {}
foreach inst [$block getInsts] {
  if {[string match core_clock_tap_driver_* [$inst getName]]} {
    lappend tap_drivers $inst
  }
}
set branch_pins [dict create]
set sram_pins {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set pin_x [[$iterm getBBox] xMin]
  set pin_y [[$iterm getBBox] yMin]
  set nearest ""
  set nearest_distance 0
  foreach tap $tap_drivers {
    set distance [expr {abs($pin_x - [lindex [$tap getLocation] 0])}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $tap
      set nearest_distance $distance
    }
  }
  set side [expr {$pin_y < [lindex [$nearest getLocation] 1] ? "south" : "north"}]
  dict lappend branch_pins [list [$nearest getName] $side] $iterm
  lappend sram_pins [get_pins $inst_name/$pin_name]
}

set sram_roots {}
set sram_nets {}
set index 0
dict for {branch iterms} $branch_pins {
  lassign $branch tap_name side
  set tap [$block findInst $tap_name]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] sram_clock_root_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$root findITerm A] connect [[$tap findITerm Y] getNet]
  [$root findITerm X] connect $net
  lassign [$tap getLocation] x y
  set height [[$tap getMaster] getHeight]
  $root setLocation $x [expr {$side eq "south" ? $y - $height : $y + $height}]
  $root setPlacementStatus PLACED
  set pins {}
  foreach iterm $iterms {
    $iterm connect $net
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  lappend sram_roots [list [$root getName] $pins]
  lappend sram_nets [$net getName]
  utl::info FLW 57 "[$root getName] beside $tap_name drives [llength $iterms] SRAM clock pins $side of it"
  incr index
}
detailed_placement

# The register trees' clustering would put the few macro pins of a branch
# under extra levels, so the branches take the builder's own.
clock_tree_synthesis -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -apply_ndr half \
  -clk_nets $sram_nets

# SMALL CLOCKS
# The tree builder may leave a clock of a few registers unbuffered, and a
# register on the multiplexer's output then fails the sign-off tree check.
foreach port {core_clk hclk tb_clk} {
  set root [clock_root_net $port]
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      insert_buffer -net [$root getName] -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
        -buffer_name ${port}_root_buf -net_name ${port}_root
      break
    }
  }
}

# CONSTRAINTS WITH THE TREE
# Port budgets now count from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ROOT DELAYS
# HCLK is brought to CORE_CLK's arrival at the host bridge, and TBCLK to
# CORE_CLK's mean, kept under its own 3.0 ns bound. Delay is added as
# clock buffers at the root, so it scales with the trees from ss to ff.
# HCLK stops at 3.7 ns, because routed wires added up to 0.2 ns to the
# placement estimate.
set core_pins [register_clock_pins CORE_CLK]
set bridge_pins {}
foreach pin $core_pins {
  if {[string match u_bridge.* [get_full_name $pin]]} {
    lappend bridge_pins $pin
  }
}
set bridge_mean [mean_arrival $bridge_pins]
set core_mean [mean_arrival $core_pins]
utl::info FLW 53 [format "CORE_CLK mean arrival %.3f ns, %.3f ns at the bridge" $core_mean $bridge_mean]

# Buffers go in one at a time until the mean is within half a step of the
# target, or one more step would break the limit.
proc pad_root {clock port target limit} {
  set pins [register_clock_pins $clock]
  set count 0
  set step 0.2
  set previous {}
  while {1} {
    set mean [mean_arrival $pins]
    set latest [latest_arrival $pins]
    if {$previous ne ""} {
      set step [expr {$mean - $previous}]
    }
    utl::info FLW 54 [format "%s: mean %.3f ns, latest %.3f ns, target %.3f ns, %d root buffers" \
      $clock $mean $latest $target $count]
    if {$mean >= $target - $step / 2.0 || $latest + $step > $limit || $count >= 40} {
      return $count
    }
    set previous $mean
    set root [clock_root_net $port]
    set mux [[$root getFirstOutput] getInst]
    lassign [$mux getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set buffer [insert_buffer -net [$root getName] -buffer_cell sky130_fd_sc_hd__clkbuf_2 \
      -buffer_name ${port}_delay_$count -net_name ${port}_delay_$count \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
    set_dont_touch $buffer
    incr count
    estimate_parasitics -placement
  }
}
# SRAM BRANCH DELAYS
# Buffers go in ahead of each branch root, one at a time, as at the HCLK
# root. A branch that arrives over 0.1 ns after the registers' mean takes the
# trunk ahead of its tap's driver instead, one stage earlier: the upper row
# west of tap 0 came at 3.81 ns at ss from its tap (run R13). The trunk
# carries the inverted clock, so the branch's root becomes a clkinv_16 there.
foreach branch $sram_roots {
  lassign $branch root_name pins
  set root [$block findInst $root_name]
  lassign [$root getLocation] x y
  set held_net ""
  set mean [mean_arrival $pins]
  if {$mean > $core_mean + 0.1} {
    set tap [[[$root findITerm A] getNet] getFirstOutput]
    set trunk_net [[[$tap getInst] findITerm A] getNet]
    # The trunk is held from repair; it is freed for this connection and
    # the branch's delay buffers below.
    set held_net $trunk_net
    set held [$trunk_net isDoNotTouch]
    $trunk_net setDoNotTouch 0
    set branch_net [[$root findITerm X] getNet]
    set orient [$root getOrient]
    odb::dbInst_destroy $root
    set root [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16] $root_name]
    [$root findITerm A] connect $trunk_net
    [$root findITerm Y] connect $branch_net
    $root setOrient $orient
    $root setLocation $x $y
    $root setPlacementStatus PLACED
    estimate_parasitics -placement
    utl::info FLW 59 [format "%s: mean %.3f ns from %s, now from the trunk net %s" \
      $root_name $mean [[$tap getInst] getName] [$trunk_net getName]]
  }
  set count 0
  set previous {}
  set step 0.2
  while {1} {
    set mean [mean_arrival $pins]
    if {$previous ne ""} {
      set step [expr {$mean - $previous}]
    }
    utl::info FLW 56 [format "%s: mean %.3f ns, latest %.3f ns, target %.3f ns, %d delay buffers" \
      $root_name $mean [latest_arrival $pins] $core_mean $count]
    if {$mean >= $core_mean - $step / 2.0 || $count >= 20} {
      break
    }
    set previous $mean
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins [get_pins $root_name/A] \
      -buffer_name ${root_name}_delay_$count -net_name ${root_name}_delay_$count \
      -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]]
    set_dont_touch $buffer
    incr count
    estimate_parasitics -placement
  }
  if {$held_net ne ""} {
    $held_net setDoNotTouch $held
  }
}

pad_root HCLK hclk $bridge_mean 3.7
pad_root TBCLK tb_clk $core_mean 2.9

# SCAN CLOCK BALANCE
# In shift scan_clk enters all three trees at their multiplexers. TBCLK must
# stay under 3.0 ns in func, so its tree is shorter than CORE_CLK's, and so
# the scan inputs of the TBCLK and HCLK multiplexers get clock buffers for
# the difference of the trees below the multiplexers, less the scan input
# buffer ahead of them (0.17 ns at ss), which the CORE_CLK multiplexer does
# not see. scan_clk carries no clock in this mode, so a buffer is counted at
# the 0.16 ns that each clkbuf_2 of the root delays gave at ss.
proc tree_below_mux {clock port} {
  set mux [[[clock_root_net $port] getFirstOutput] getInst]
  set functional_input [get_pins [$mux getName]/A0]
  return [expr {[mean_arrival [register_clock_pins $clock]] - [get_property $functional_input arrival_max_rise]}]
}
set core_below [tree_below_mux CORE_CLK core_clk]
foreach {clock port} {HCLK hclk TBCLK tb_clk} {
  set difference [expr {$core_below - [tree_below_mux $clock $port]}]
  set count [expr {max(0, int(round(($difference - 0.17) / 0.16)))}]
  set mux [[[clock_root_net $port] getFirstOutput] getInst]
  lassign [$mux getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins [get_pins [$mux getName]/A1] \
      -buffer_name ${port}_scan_delay_$index -net_name ${port}_scan_delay_$index \
      -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]]
    set_dont_touch $buffer
    [$block findRegion southwest] addInst [sta::sta_to_db_inst $buffer]
  }
  utl::info FLW 58 [format "%s tree %.3f ns shorter than CORE_CLK's below its multiplexer, %d scan clock buffers" \
    $clock $difference $count]
}

# REPAIR
# Setup and hold are repaired at both corners against the built trees.
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# HOLD CELLS
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}
utl::info FLW 55 [format "hold cells %.2f%% of standard-cell area" [expr {100.0 * $hold_area / $cell_area}]]

report_tns
report_wns
report_worst_slack -min
report_clock_latency
