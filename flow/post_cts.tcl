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

# SRAM CLOCK BRANCH
# The macro clock pins get their own tree from a clkbuf_16 beside the
# multiplexer. Hung on the leaf of their nearest address register instead,
# the upper-row pins ended 1 mm of bare wire away and 2 ns after the
# registers. The branch is delayed at its root to the registers' mean below.
set core_root [clock_root_net core_clk]
set mux [[$core_root getFirstOutput] getInst]
set sram_root [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] sram_clock_root]
set sram_net [odb::dbNet_create $block sram_clock]
$sram_net setSigType CLOCK
[$sram_root findITerm A] connect $core_root
[$sram_root findITerm X] connect $sram_net
lassign [$mux getLocation] x y
$sram_root setLocation $x [expr {$y + [[$mux getMaster] getHeight]}]
$sram_root setPlacementStatus PLACED
[$block findRegion southwest] addInst $sram_root
set sram_pins {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  [[$block findInst $inst_name] findITerm $pin_name] connect $sram_net
  lappend sram_pins [get_pins $inst_name/$pin_name]
}
detailed_placement
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets sram_clock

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
# SRAM BRANCH DELAY
# Buffers go in ahead of the branch root, one at a time, as at the HCLK root.
set count 0
set previous {}
set step 0.2
while {1} {
  set mean [mean_arrival $sram_pins]
  if {$previous ne ""} {
    set step [expr {$mean - $previous}]
  }
  utl::info FLW 56 [format "SRAM clocks: mean %.3f ns, latest %.3f ns, target %.3f ns, %d delay buffers" \
    $mean [latest_arrival $sram_pins] $core_mean $count]
  if {$mean >= $core_mean - $step / 2.0 || $count >= 40} {
    break
  }
  set previous $mean
  set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins [get_pins sram_clock_root/A] \
    -buffer_name sram_clock_delay_$count -net_name sram_clock_delay_$count \
    -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]]
  set_dont_touch $buffer
  incr count
  estimate_parasitics -placement
}

pad_root HCLK hclk $bridge_mean 3.7
pad_root TBCLK tb_clk $core_mean 2.9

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
