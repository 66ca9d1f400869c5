# HELD WIRING
# Procedures of the scan enable stage for a layout whose slack goals leave
# no room for other nets to move (release 2.1, on G6). Sourced by
# eco/scan_en_eco.tcl when ECO_HOLD_WIRING is set; without it the stage
# routes as before.
#
# The router may move any routed net to make way for new ones. Here every
# net but the new and changed ones is held: its wire is detached from the
# net and laid, shape by shape, as special wiring of the same net, which the
# router keeps as fixed metal; after the route the special wiring goes and
# the wire is attached again, unchanged. Three more steps keep the nets that
# the goals rest on as they were:
#
# - Guarded nets (ECO_GUARD_NETS, the nets of the paths within reach of the
#   worst slack, and every clock net): a new cell placed under their metal
#   on the layers by which its pins are reached is moved a row at a time
#   until it is clear, and no guarded net is routed again.
# - Other nets with metal over a new cell's pins' layers are routed again
#   with the new nets, since held metal would shut the pins in.
# - Lanes: the next track at each side of every wire of the nets listed in
#   ECO_GUARD_NETS is obstructed during the route, so that no new wire runs
#   beside them; a held net with a non-default rule keeps its wider spacing.
#   The lanes go before the routing violations are counted.

proc held_names {file} {
  set names {}
  set in [open $file r]
  while {[gets $in line] >= 0} {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend names $line
    }
  }
  close $in
  return $names
}

# The guarded nets: those of the file and every clock net.
proc held_guarded {block file} {
  set guarded [held_names $file]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getName] ni $guarded} {
      lappend guarded [$net getName]
    }
  }
  return $guarded
}

# Via shapes of a wire: the via and its origin.
proc held_via {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  return [concat [list $via] [$shape getViaXY]]
}

# MOVE NEW CELLS OFF GUARDED METAL
proc held_move_cells {block before guarded} {
  set itr [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  set metal {}
  foreach name $guarded {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    $itr begin [$net getWire]
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        lassign [held_via $shape] via vx vy
        if {[[$via getBottomLayer] getName] ni {li1 met1}} {
          continue
        }
        lappend metal [list $name [expr {$vx - 200}] [expr {$vy - 200}] [expr {$vx + 200}] [expr {$vy + 200}]]
      } elseif {[[$shape getTechLayer] getName] in {li1 met1}} {
        lappend metal [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set origin [dict create]
  for {set round 1} {$round <= 8} {incr round} {
    set moving {}
    foreach inst [changed_cells $block $before] {
      set b [$inst getBBox]
      set over ""
      foreach g $metal {
        lassign $g name gx0 gy0 gx1 gy1
        if {$gx0 < [$b xMax] && $gx1 > [$b xMin] && $gy0 < [$b yMax] && $gy1 > [$b yMin]} {
          set over $name
          break
        }
      }
      if {$over eq ""} {
        continue
      }
      utl::info FLW 66 "round $round: [$inst getName] at [$inst getLocation] is under $over"
      if {![dict exists $origin [$inst getName]]} {
        dict set origin [$inst getName] [$inst getLocation]
      }
      lappend moving $inst
    }
    if {[llength $moving] == 0} {
      break
    }
    # One row down, one up, two down, two up, and so on from where it was.
    set rows [expr {(($round + 1) / 2) * (($round % 2) ? -1 : 1)}]
    foreach inst $moving {
      lassign [dict get $origin [$inst getName]] x y
      $inst setLocation $x [expr {$y + $rows * 2720}]
    }
    foreach inst [$block getInsts] {
      if {$inst ni $moving && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
    detailed_placement
  }
  foreach inst [changed_cells $block $before] {
    $inst setPlacementStatus PLACED
  }
}

# NETS OVER NEW CELLS
# Adds the nets to be routed again to the dictionary named by touched_var.
proc held_release {block before guarded touched_var} {
  upvar 1 $touched_var touched
  set itr [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  set boxes {}
  foreach inst [changed_cells $block $before] {
    set b [$inst getBBox]
    lappend boxes [list [$inst getName] [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  }
  set released {}
  foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set over {}
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        lassign [held_via $shape] via vx vy
        if {[[$via getBottomLayer] getName] ni {li1 met1}} {
          continue
        }
        set x0 $vx; set y0 $vy; set x1 $vx; set y1 $vy
      } else {
        if {[[$shape getTechLayer] getName] ni {li1 met1}} {
          continue
        }
        set x0 [$shape xMin]; set y0 [$shape yMin]; set x1 [$shape xMax]; set y1 [$shape yMax]
      }
      foreach c $boxes {
        lassign $c cname cx0 cy0 cx1 cy1
        if {$x0 < $cx1 && $x1 > $cx0 && $y0 < $cy1 && $y1 > $cy0 && $cname ni $over} {
          lappend over $cname
        }
      }
    }
    if {[llength $over] == 0} {
      continue
    }
    if {[$net getName] in $guarded} {
      utl::warn FLW 64 "guarded net [$net getName] has metal over [join $over {, }]; it stays"
      continue
    }
    utl::info FLW 65 "net [$net getName] has metal over [join $over {, }]; it is routed again"
    dict set touched [$net getName] $net
    lappend released $net
  }
  global_route -start_incremental
  foreach net $released {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  return [llength $released]
}

# A held net with a non-default rule keeps its spacing.
proc held_ndr_extra {net layer} {
  set ndr [$net getNonDefaultRule]
  if {$ndr eq "NULL" || $ndr eq ""} {
    return 0
  }
  set rule [$ndr getLayerRule $layer]
  if {$rule eq "NULL" || $rule eq ""} {
    return 0
  }
  set extra [expr {[$rule getSpacing] - [$layer getSpacing]}]
  return [expr {$extra > 0 ? $extra : 0}]
}

# LANES
# Obstructions on the next track beyond each edge of every metal wire of the
# named nets, on the wire's layer, clear of the pins of the nets to be
# routed (by 1.5 um), of the ports, of the macros and of the die's edge.
proc held_lanes {block tech names touched} {
  set layers {met1 met2 met3 met4}
  set keep_out 1500
  # Exclusions as {layer x0 y0 x1 y1}, layer * for all four; the ports, the
  # die's edge and the macros with the layer's spacing around them.
  set excl {}
  dict for {name net} $touched {
    foreach iterm [$net getITerms] {
      set b [$iterm getBBox]
      lappend excl [list * [expr {[$b xMin] - $keep_out}] [expr {[$b yMin] - $keep_out}] \
        [expr {[$b xMax] + $keep_out}] [expr {[$b yMax] + $keep_out}]]
    }
    foreach bterm [$net getBTerms] {
      set b [$bterm getBBox]
      lappend excl [list * [expr {[$b xMin] - $keep_out}] [expr {[$b yMin] - $keep_out}] \
        [expr {[$b xMax] + $keep_out}] [expr {[$b yMax] + $keep_out}]]
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] ni $layers} {
          continue
        }
        set s [$layer getSpacing]
        lappend excl [list [$layer getName] [expr {[$box xMin] - $s}] [expr {[$box yMin] - $s}] \
          [expr {[$box xMax] + $s}] [expr {[$box yMax] + $s}]]
      }
    }
  }
  set die [$block getDieArea]
  set edge 5000
  foreach name $layers {
    set s [[$tech findLayer $name] getSpacing]
    set e [expr {$edge + $s}]
    lappend excl [list $name [expr {[$die xMin] - $s}] [expr {[$die yMin] - $s}] [expr {[$die xMin] + $e}] [expr {[$die yMax] + $s}]] \
      [list $name [expr {[$die xMax] - $e}] [expr {[$die yMin] - $s}] [expr {[$die xMax] + $s}] [expr {[$die yMax] + $s}]] \
      [list $name [expr {[$die xMin] - $s}] [expr {[$die yMin] - $s}] [expr {[$die xMax] + $s}] [expr {[$die yMin] + $e}]] \
      [list $name [expr {[$die xMin] - $s}] [expr {[$die yMax] - $e}] [expr {[$die xMax] + $s}] [expr {[$die yMax] + $s}]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set b [$inst getBBox]
      foreach name $layers {
        set s [[$tech findLayer $name] getSpacing]
        lappend excl [list $name [expr {[$b xMin] - $s}] [expr {[$b yMin] - $s}] [expr {[$b xMax] + $s}] [expr {[$b yMax] + $s}]]
      }
    }
  }
  # Exclusions in buckets of 20 um.
  set bucket 20000
  set index [dict create]
  foreach e $excl {
    lassign $e layer x0 y0 x1 y1
    for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
      for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
        dict lappend index "$i,$j" $e
      }
    }
  }
  set itr [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  set lanes {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    $itr begin [$net getWire]
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      if {[$layer getName] ni $layers} {
        continue
      }
      set p [$layer getPitch]
      set w [$layer getWidth]
      set e [held_ndr_extra $net $layer]
      set x0 [expr {[$shape xMin] - $e}]; set y0 [expr {[$shape yMin] - $e}]
      set x1 [expr {[$shape xMax] + $e}]; set y1 [expr {[$shape yMax] + $e}]
      set horizontal [expr {($x1 - $x0) >= ($y1 - $y0)}]
      if {$horizontal} {
        set e0 $y0; set e1 $y1; set lo $x0; set hi $x1
      } else {
        set e0 $x0; set e1 $x1; set lo $y0; set hi $y1
      }
      # The lane's centre lies where a lone wire's next track would.
      foreach c [list [expr {$e1 + $p - $w / 2}] [expr {$e0 - $p + $w / 2}]] {
        set a0 [expr {$c - $w / 2}]
        set a1 [expr {$a0 + $w}]
        if {$horizontal} {
          set bx0 $lo; set by0 $a0; set bx1 $hi; set by1 $a1
        } else {
          set bx0 $a0; set by0 $lo; set bx1 $a1; set by1 $hi
        }
        set near {}
        for {set i [expr {$bx0 / $bucket}]} {$i <= $bx1 / $bucket} {incr i} {
          for {set j [expr {$by0 / $bucket}]} {$j <= $by1 / $bucket} {incr j} {
            if {[dict exists $index "$i,$j"]} {
              lappend near {*}[dict get $index "$i,$j"]
            }
          }
        }
        set free [list [list $lo $hi]]
        foreach x [lsort -unique $near] {
          lassign $x xlayer ex0 ey0 ex1 ey1
          if {$xlayer ne "*" && $xlayer ne [$layer getName]} {
            continue
          }
          if {$horizontal} {
            set c0 $ey0; set c1 $ey1; set l0 $ex0; set l1 $ex1
          } else {
            set c0 $ex0; set c1 $ex1; set l0 $ey0; set l1 $ey1
          }
          if {$c1 <= $a0 || $c0 >= $a1} {
            continue
          }
          set next {}
          foreach f $free {
            lassign $f fa fb
            if {$l1 <= $fa || $l0 >= $fb} {
              lappend next $f
              continue
            }
            if {$l0 > $fa} {
              lappend next [list $fa $l0]
            }
            if {$l1 < $fb} {
              lappend next [list $l1 $fb]
            }
          }
          set free $next
        }
        foreach f $free {
          lassign $f fa fb
          if {$fb - $fa < $w} {
            continue
          }
          if {$horizontal} {
            lappend lanes [odb::dbObstruction_create $block $layer $fa $a0 $fb $a1]
          } else {
            lappend lanes [odb::dbObstruction_create $block $layer $a0 $fa $a1 $fb]
          }
        }
      }
    }
  }
  utl::info FLW 63 "[llength $names] nets guarded by [llength $lanes] lane obstructions, [llength $excl] places kept clear"
  return $lanes
}

# HOLD AND GIVE BACK
# Returns the held nets with their detached wires.
proc held_hold {block touched} {
  set itr [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  set held {}
  set boxes 0
  foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set swire [odb::dbSWire_create $net ROUTED]
      $itr begin $wire
      while {[$itr next $shape]} {
        if {[$shape isVia]} {
          lassign [held_via $shape] via vx vy
          odb::dbSBox_create $swire $via $vx $vy STRIPE
        } else {
          set layer [$shape getTechLayer]
          set e [held_ndr_extra $net $layer]
          odb::dbSBox_create $swire $layer [expr {[$shape xMin] - $e}] [expr {[$shape yMin] - $e}] \
            [expr {[$shape xMax] + $e}] [expr {[$shape yMax] + $e}] STRIPE
        }
        incr boxes
      }
      $wire detach
    }
    $net setSpecial
    lappend held [list $net $wire]
  }
  utl::info FLW 61 "[llength $held] nets held as $boxes special shapes"
  return $held
}

proc held_give_back {held lanes} {
  foreach obs $lanes {
    odb::dbObstruction_destroy $obs
  }
  foreach pair $held {
    lassign $pair net wire
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {$wire ne "NULL"} {
      $wire attach $net
    }
  }
  utl::info FLW 62 "[llength $held] nets given back their wires"
}
