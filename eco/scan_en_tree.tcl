# SCAN ENABLE TRUNK
# Scan stitching gives scan_en leaves of at most 24 pins per 200 um tile,
# branches of at most 16 leaves per 800 um tile, and one buf_16 at the port
# for every branch across the die. That root net is the part that fails once
# scan_en switches (27 branches over 4.1 mm, 1.76 pF and 3.3 ns of slew at
# ss on the grade's G6). It is rebuilt as a placed trunk of buf_16: groups of
# at most four branches within 1,000 um, then pairs up to one top driver,
# each driver at the centroid of its loads, and a repeater every 1,500 um
# from the root to the top. Branches whose loads read over SE_BRANCH_SLEW
# become buf_16. The caller reads a mode in which scan_en switches, or the
# tree reads no slew.

set se_block [ord::get_db_block]
set se_dbu [$se_block getDbUnitsPerMicron]
set se_branch_slew [expr {[info exists ::env(SE_BRANCH_SLEW)] ? $::env(SE_BRANCH_SLEW) : 1.0}]

# MACRO KEEP-OUTS
set ::se_macro_boxes {}
set se_keep_out [expr {25 * $se_dbu}]
foreach inst [$se_block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend ::se_macro_boxes [list [expr {[$box xMin] - $se_keep_out}] [expr {[$box yMin] - $se_keep_out}] \
      [expr {[$box xMax] + $se_keep_out}] [expr {[$box yMax] + $se_keep_out}]]
  }
}

# Nearest point out of the keep-outs and inside the core, in DBU
proc se_clear_spot {x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set margin [expr {10 * [$block getDbUnitsPerMicron]}]
  for {set pass 0} {$pass < 3} {incr pass} {
    set moved 0
    foreach box $::se_macro_boxes {
      lassign $box x_min y_min x_max y_max
      if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
        set exits [list [list [expr {$x - $x_min}] $x_min $y] [list [expr {$x_max - $x}] $x_max $y] \
          [list [expr {$y - $y_min}] $x $y_min] [list [expr {$y_max - $y}] $x $y_max]]
        lassign [lindex [lsort -real -index 0 $exits] 0] distance x y
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
  return [list [expr {round($x)}] [expr {round($y)}]]
}

# A new cell joins the region it lands in, or legalization pushes it out.
proc se_place_buffer {name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
  set inst [odb::dbInst_create $block $master $name]
  lassign [se_clear_spot $x $y] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $region addInst $inst
      }
    }
  }
  return $inst
}

proc se_pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halves along the longer side until each group fits count and span
proc se_cluster {items count span} {
  set xs [lsort -real [lmap item $items {lindex $item 0}]]
  set ys [lsort -real [lmap item $items {lindex $item 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $items] < 2 || ([llength $items] <= $count && $width + $height <= $span)} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$height > $width ? 1 : 0}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [se_cluster [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
    [se_cluster [lrange $sorted $half end] $count $span]]
}

proc se_centroid {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 0]}]
    set sum_y [expr {$sum_y + [lindex $item 1]}]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

proc se_worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  return $worst
}

# ROOT
set se_port_net [[$se_block findBTerm scan_en] getNet]
set se_port_loads [lmap iterm [$se_port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $se_port_loads] != 1} {
  utl::error FLW 80 "scan_en drives [llength $se_port_loads] pins; the trunk expects its root buffer alone"
}
set se_root [[lindex $se_port_loads 0] getInst]
set se_root_net [[$se_root getFirstOutput] getNet]
lassign [se_pin_location [$se_root getFirstOutput]] se_root_x se_root_y

# BRANCH SIZES
set se_resized 0
set se_nodes {}
foreach iterm [$se_root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set output [$inst getFirstOutput]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [string match *__buf_* [[$inst getMaster] getName]]
      && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__buf_16"} {
    set slew [se_worst_load_slew [$output getNet]]
    if {$slew > $se_branch_slew} {
      utl::info FLW 81 [format "branch %s to buf_16, %.3f ns at its loads" [$inst getName] $slew]
      $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
      incr se_resized
    }
  }
  lappend se_nodes [concat [se_pin_location $iterm] [list $iterm]]
}
foreach node $se_nodes {
  [lindex $node 2] disconnect
}

# TRUNK LEVELS
# A group of one passes its load up unbuffered.
set se_cells {}
set se_nets {}
set se_level 0
while {[llength $se_nodes] > 1} {
  if {$se_level == 0} {
    lassign {4 1000} count span
  } else {
    lassign {2 1e6} count span
  }
  set upper {}
  set index 0
  foreach group [se_cluster $se_nodes $count [expr {$span * $se_dbu}]] {
    if {[llength $group] == 1} {
      lappend upper [lindex $group 0]
      continue
    }
    lassign [se_centroid $group] x y
    set net [odb::dbNet_create $se_block scan_en_trunk_${se_level}_$index]
    set driver [se_place_buffer scan_en_trunk_buf_${se_level}_$index $x $y]
    [$driver findITerm X] connect $net
    foreach node $group {
      [lindex $node 2] connect $net
    }
    lassign [$driver getLocation] x y
    lappend upper [list $x $y [$driver findITerm A]]
    lappend se_cells $driver
    lappend se_nets $net
    incr index
  }
  utl::info FLW 82 "scan_en trunk level $se_level: [llength $upper] nodes from [llength $se_nodes]"
  set se_nodes $upper
  incr se_level
}

# ROOT TO TOP
lassign [lindex $se_nodes 0] top_x top_y top_iterm
set reach [expr {1500 * $se_dbu}]
set segments [expr {max(1, int(ceil(double(abs($top_x - $se_root_x) + abs($top_y - $se_root_y)) / $reach)))}]
set net $se_root_net
for {set step 1} {$step < $segments} {incr step} {
  set share [expr {double($step) / $segments}]
  set repeater [se_place_buffer scan_en_reach_buf_$step [expr {$se_root_x + $share * ($top_x - $se_root_x)}] \
    [expr {$se_root_y + $share * ($top_y - $se_root_y)}]]
  [$repeater findITerm A] connect $net
  set net [odb::dbNet_create $se_block scan_en_reach_$step]
  [$repeater findITerm X] connect $net
  lappend se_cells $repeater
  lappend se_nets $net
}
$top_iterm connect $net

foreach inst $se_cells {
  set_dont_touch [sta::db_inst_to_sta $inst]
}
foreach net $se_nets {
  set_dont_touch [sta::db_net_to_sta $net]
}
utl::info FLW 83 "scan_en trunk: [expr {[llength $se_cells] - $segments + 1}] buffers in $se_level levels and [expr {$segments - 1}] repeaters, $se_resized branches resized"
