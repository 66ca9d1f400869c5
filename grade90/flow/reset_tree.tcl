# CORE RESET TREES
# Synthesis leaves the core reset as an inverter tree that ignores
# placement, and the repair then strung about 40 buffers on its far
# branches. Both copies are rebuilt here as placed trees.

proc is_repeater {inst} {
  return [regexp {__(clk)?(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {__(clk)?inv_[0-9]+$} [[$inst getMaster] getName]]
}

# Sinks below a net through repeaters, each flagged for odd inversion
proc reset_cone {net} {
  set sinks {}
  set repeaters {}
  set frontier [list [list $net 0]]
  while {[llength $frontier]} {
    set frontier [lassign $frontier entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend repeaters $inst
        lappend frontier [list [output_net $inst] [expr {$inverted ^ [is_inverter $inst]}]]
      } else {
        lappend sinks [list $iterm $inverted]
      }
    }
  }
  return [list $sinks $repeaters]
}

# Halves along the longer side until each group fits count and span
proc cluster {items count span} {
  set xs [lsort -real [lmap item $items {lindex $item 0}]]
  set ys [lsort -real [lmap item $items {lindex $item 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $items] < 2 || ([llength $items] <= $count && $width + $height <= $span)} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$height > $width ? 1 : 0}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cluster [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
    [cluster [lrange $sorted $half end] $count $span]]
}

proc centroid {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 0]}]
    set sum_y [expr {$sum_y + [lindex $item 1]}]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# Tree from the leaves up, a driver at each group's centroid, until four
# or fewer are left for the root. Levels are {loads span_um cell}. They are
# inverters because the release rises at the sinks: buffers would rise at
# every stage through about 1.0 kOhm at ss, and inv_16 falls through
# 0.46 kOhm at every other one. Returns cells, nets, leaves {x y net} and
# the number of levels.
proc build_tree {root_net root_x root_y sink_iterms prefix} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set levels {{40 250 inv_12} {6 600 inv_16} {4 1200 inv_16} {4 2400 inv_16} {4 1e6 inv_16}}
  set nodes {}
  foreach iterm $sink_iterms {
    lappend nodes [concat [pin_location $iterm] [list $iterm]]
  }
  set cells {}
  set nets {}
  set leaves {}
  set level 0
  while {$level == 0 || [llength $nodes] > 4} {
    lassign [lindex $levels [expr {min($level, [llength $levels] - 1)}]] count span master
    set upper {}
    set index 0
    foreach group [cluster $nodes $count [expr {$span * $dbu}]] {
      lassign [centroid $group] x y
      set net [odb::dbNet_create [ord::get_db_block] ${prefix}_${level}_$index]
      set driver [place_cell $master ${prefix}_driver_${level}_$index $x $y]
      [$driver getFirstOutput] connect $net
      foreach node $group {
        [lindex $node 2] connect $net
      }
      lassign [$driver getLocation] x y
      lappend upper [list $x $y [$driver findITerm A]]
      if {$level == 0} {
        lappend leaves [list $x $y $net]
      }
      lappend cells $driver
      lappend nets $net
      incr index
    }
    utl::info FLW 71 [format "%s level %d: %d drivers (%s)" $prefix $level [llength $upper] $master]
    set nodes $upper
    incr level
  }
  foreach node $nodes {
    lassign [reach_load $root_net $root_x $root_y $node ${prefix}_trunk_[llength $cells]] chain_cells chain_nets
    lappend cells {*}$chain_cells
    lappend nets {*}$chain_nets
  }
  return [list $cells $nets $leaves $level]
}

# A buf_16 every 1.5 mm from the root to a top driver. Without them a
# 3 mm root branch reached 2.5 ns of slew at ss once routed.
proc reach_load {net x y node prefix} {
  lassign $node load_x load_y iterm
  set reach [expr {1500 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set segments [expr {max(1, int(ceil(double(abs($load_x - $x) + abs($load_y - $y)) / $reach)))}]
  set cells {}
  set nets {}
  for {set step 1} {$step < $segments} {incr step} {
    set share [expr {double($step) / $segments}]
    set repeater [place_cell buf_16 ${prefix}_$step [expr {$x + $share * ($load_x - $x)}] \
      [expr {$y + $share * ($load_y - $y)}]]
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create [ord::get_db_block] ${prefix}_${step}_out]
    [$repeater findITerm X] connect $net
    lappend cells $repeater
    lappend nets $net
  }
  $iterm connect $net
  return [list $cells $nets]
}

# The gate that ORs scan_mode into a synchronizer stage is the root. Its
# old repeaters go, and a buffer or inverter beside it, whichever gives the
# sinks their polarity through the tree, drives the trunk. The few sinks of
# the other polarity get inverters from the nearest leaf.
proc rebuild_reset {flop_pattern prefix} {
  set block [ord::get_db_block]
  set flop ""
  foreach inst [$block getInsts] {
    if {[string match $flop_pattern [$inst getName]]} {
      set flop $inst
    }
  }
  if {$flop eq ""} {
    utl::error FLW 72 "no reset synchronizer stage $flop_pattern"
  }
  set gate ""
  foreach iterm [[output_net $flop] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![[$inst getMaster] isSequential]} {
      set gate $inst
    }
  }
  if {$gate eq ""} {
    utl::error FLW 73 "no scan_mode gate behind [$flop getName]"
  }

  set root_net [output_net $gate]
  lassign [reset_cone $root_net] sinks repeaters
  set inverted 0
  foreach sink $sinks {
    lassign $sink iterm odd
    incr inverted $odd
    $iterm disconnect
  }
  set main_parity [expr {2 * $inverted > [llength $sinks]}]
  set main {}
  set other {}
  foreach sink $sinks {
    lassign $sink iterm odd
    if {$odd == $main_parity} {
      lappend main $iterm
    } else {
      lappend other $iterm
    }
  }
  set old_nets {}
  foreach inst $repeaters {
    lappend old_nets [output_net $inst]
    odb::dbInst_destroy $inst
  }
  foreach net $old_nets {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }

  # The flop's far loads (the next scan flop) go behind a buffer, or the
  # repair puts one ahead of the gate.
  sized $gate 4
  lassign [$gate getLocation] x y
  set flop_net [output_net $flop]
  set others {}
  foreach iterm [$flop_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $gate} {
      lassign [pin_location $iterm] load_x load_y
      if {abs($load_x - $x) + abs($load_y - $y) > 50 * [$block getDbUnitsPerMicron]} {
        lappend others $iterm
      }
    }
  }
  if {[llength $others]} {
    set isolation [place_cell buf_2 ${prefix}_scan $x $y]
    set scan_net [odb::dbNet_create $block ${prefix}_scan_out]
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $scan_net
    }
    [$isolation findITerm A] connect $flop_net
    [$isolation findITerm X] connect $scan_net
    keep_cells [list $isolation]
  }
  set trunk [odb::dbNet_create $block ${prefix}_trunk]
  lassign [build_tree $trunk $x $y $main $prefix] cells nets leaves levels
  set root_master [expr {($main_parity + $levels) % 2 ? "inv_16" : "buf_16"}]
  set root [place_cell $root_master ${prefix}_root $x $y]
  [$root findITerm A] connect $root_net
  [$root getFirstOutput] connect $trunk
  lappend cells $gate $root
  lappend nets $flop_net $root_net $trunk

  # OTHER POLARITY
  if {[llength $other]} {
    set items {}
    foreach iterm $other {
      lappend items [concat [pin_location $iterm] [list $iterm]]
    }
    set index 0
    foreach group [cluster $items 16 [expr {300 * [[ord::get_db_block] getDbUnitsPerMicron]}]] {
      lassign [centroid $group] x y
      set nearest ""
      set nearest_distance 0
      foreach leaf $leaves {
        lassign $leaf leaf_x leaf_y leaf_net
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $leaf_net
          set nearest_distance $distance
        }
      }
      set inverter [place_cell inv_4 ${prefix}_inv_$index $x $y]
      set net [odb::dbNet_create $block ${prefix}_inverted_$index]
      [$inverter findITerm A] connect $nearest
      [$inverter findITerm Y] connect $net
      foreach item $group {
        [lindex $item 2] connect $net
      }
      lappend cells $inverter
      lappend nets $net
      incr index
    }
  }

  keep_cells $cells
  keep_nets $nets
  utl::info FLW 74 [format "%s: %d old repeaters removed, %d sinks, %d of the other polarity" $prefix \
    [llength $repeaters] [llength $sinks] [llength $other]]
}

# SYNCHRONOUS AND ASYNCHRONOUS COPIES
rebuild_reset {u_clocks.u_core_rst.stage3*} core_reset
rebuild_reset {u_clocks.u_core_rst.stage2*} core_reset_async
