set block [ord::get_db_block]

proc clock_root_net {port} {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match *mux2* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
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

# SRAM CLOCK PINS
# Each macro clock goes onto the leaf net of the nearest register that
# drives that port's address, so launch and capture share the same branch.
proc address_registers {inst port} {
  set registers {}
  set seen [dict create]
  set nets [list [[$inst findITerm addr${port}\[0\]] getNet]]
  for {set depth 0} {$depth < 24 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set master [[$driver getInst] getMaster]
      if {[$master isSequential]} {
        lappend registers [$driver getInst]
      } elseif {[$master getType] ne "BLOCK"} {
        foreach iterm [[$driver getInst] getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend next [$iterm getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $registers
}

foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set inst [$block findInst $inst_name]
  set sram_box [$inst getBBox]
  set best_net NULL
  set best_distance 1e18
  foreach register [address_registers $inst [string index $pin_name end]] {
    set clock_iterm [$register findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$register getLocation] x y
    set distance [expr {hypot($x - [$sram_box xCenter], $y - [$sram_box yCenter])}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_net [$clock_iterm getNet]
    }
  }
  if {$best_net eq "NULL"} {
    utl::error FLW 51 "no register drives the address of $inst_name/$pin_name"
  }
  [$inst findITerm $pin_name] connect $best_net
  utl::info FLW 52 "$inst_name/$pin_name on [$best_net getName]"
}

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
pad_root HCLK hclk $bridge_mean 3.8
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
