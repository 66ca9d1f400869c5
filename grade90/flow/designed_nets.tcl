# MACRO KEEP-OUTS
# Legalization pushes a cell that lands in a macro's halo across the macro.
set ::macro_boxes {}
set ::keep_out [expr {25 * [[ord::get_db_block] getDbUnitsPerMicron]}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [expr {[$box xMin] - $::keep_out}] [expr {[$box yMin] - $::keep_out}] \
      [expr {[$box xMax] + $::keep_out}] [expr {[$box yMax] + $::keep_out}]]
  }
}

# Point in DBU, out of the keep-outs and inside the core
proc clear_spot {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set margin [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  for {set pass 0} {$pass < 3} {incr pass} {
    set moved 0
    foreach box $::macro_boxes {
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
proc place_cell {master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__$master_name]
  if {$master eq "NULL"} {
    utl::error FLW 70 "no cell sky130_fd_sc_hd__$master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lassign [clear_spot $x $y] x y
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

# Kept from every later repair
proc keep_cells {insts} {
  foreach inst $insts {
    set_dont_touch [sta::db_inst_to_sta $inst]
  }
}

proc keep_nets {nets} {
  foreach net $nets {
    set_dont_touch [sta::db_net_to_sta $net]
  }
}

# Same cell, another drive strength
proc sized {inst size} {
  set name [regsub {_[0-9]+$} [[$inst getMaster] getName] _$size]
  set master [[ord::get_db] findMaster $name]
  if {$master ne "NULL"} {
    $inst swapMaster $master
  }
}

proc output_net {inst} {
  return [[$inst getFirstOutput] getNet]
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# DESIGNED NETS
source [file join [file dirname [info script]] reset_tree.tcl]
source [file join [file dirname [info script]] de_read.tcl]
source [file join [file dirname [info script]] channel_strip.tcl]
