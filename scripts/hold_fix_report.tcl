# usage: HOLD_ODB=F.odb HOLD_SDC=F.sdc HOLD_LIBS="A.lib B.lib" [HOLD_LIMIT=8] $(PNR_SCRIPT_RUN) scripts/hold_fix_report.tcl

proc fail {message} {
  puts "FAIL hold_fix_report: $message"
  exit 1
}

foreach name {HOLD_ODB HOLD_SDC HOLD_LIBS} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set limit [expr {[info exists ::env(HOLD_LIMIT)] ? $::env(HOLD_LIMIT) : 8.0}]
set verbose [info exists ::env(HOLD_VERBOSE)]
set sync_pattern [expr {[info exists ::env(HOLD_SYNC_PATTERN)] ? $::env(HOLD_SYNC_PATTERN) : {\.stage1}}]
# Flops whose D pins only the capture mode checks for hold.
set capture_pattern [expr {[info exists ::env(HOLD_CAPTURE_PATTERN)] ? $::env(HOLD_CAPTURE_PATTERN) : {^$}}]

# LOAD
foreach path [concat $::env(HOLD_LIBS) [list $::env(HOLD_ODB) $::env(HOLD_SDC)]] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_db $::env(HOLD_ODB)
read_sdc $::env(HOLD_SDC)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $::env(HOLD_ODB)"
}

# CELL KINDS
# The repair step names its hold buffers holdN and takes delay cells or
# small buffers for them. Delay cells are counted under any name.
proc is_hold_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[regexp {^hold[0-9]+$} [$inst getName]]
    || [regexp {__(clkdlybuf4s|dlygate|dlymetal)} $master]}]
}
proc is_sequential {master} {
  return [regexp {__(s?e?df|s?dlclkp|dlx|dlr)} [$master getName]]
}
proc is_clock_pin {iterm} {
  set pin [[$iterm getMTerm] getName]
  set master [[$iterm getInst] getMaster]
  if {$pin in {CLK CLK_N clk0 clk1 GATE_N}} {
    return 1
  }
  return [expr {$pin eq "GATE" && [regexp {__dl[xr]} [$master getName]]}]
}
proc is_physical {master} {
  return [regexp {__(fill|tapvpwrvgnd|decap)_} [$master getName]]
}

# FANOUT WALK
# Follows the cell's output through combinational cells to register, latch
# or macro input pins and output ports. A walk that grows past the limit is
# given up and reported, never guessed.
proc endpoints_of {inst} {
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  set seen [dict create]
  set found {}
  set visits 0
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    if {[incr visits] > 2000} {
      return unresolved
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      set master [$sink getMaster]
      if {[$master isBlock] || [is_sequential $master]} {
        lappend found [list pin $iterm]
        continue
      }
      foreach output [$sink getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# Timing names carry no escapes, unlike the database's.
proc pin_name {iterm} {
  return [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# CLOCKS OF THE HOLD PATHS
# The shortest path through the cell to each endpoint gives the launch and
# capture clocks.
proc path_clocks {inst} {
  set clocks [dict create]
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [pin_name $iterm]
    }
  }
  if {$output eq "NULL"} {
    return $clocks
  }
  set pin [get_pins -quiet $output]
  if {$pin eq ""} {
    return $clocks
  }
  foreach path_end [find_timing_paths -through $pin -path_delay min -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start_clock [get_property $path_end startpoint_clock]
    set end_clock [get_property $path_end endpoint_clock]
    set start_name [expr {$start_clock eq "" ? "none" : [get_property $start_clock full_name]}]
    set end_name [expr {$end_clock eq "" ? "none" : [get_property $end_clock full_name]}]
    set start_pin [get_full_name [get_property $path_end startpoint]]
    dict set clocks [get_full_name [get_property $path_end endpoint]] [list $start_name $end_name $start_pin]
  }
  return $clocks
}

# CLASSES
# Scan shift comes first, since a lockup latch joins chains of two domains
# on purpose. A synchronizer first stage is cross-domain even where both
# ends of its path are timed on one clock.
proc classify {endpoint clocks sync_pattern capture_pattern untimed_name} {
  upvar $untimed_name untimed
  lassign $endpoint kind object
  if {$kind eq "port"} {
    set name $object
    set pin_kind port
  } else {
    set name [pin_name $object]
    set pin_kind [[$object getMTerm] getName]
  }
  set timed [dict exists $clocks $name]
  if {$timed} {
    lassign [dict get $clocks $name] start_clock end_clock start_pin
  } else {
    set start_clock [set end_clock [set start_pin ""]]
  }
  if {$pin_kind eq "SCD" || [string match scan_lockup_* $start_pin]
      || ($kind eq "pin" && [string match scan_lockup_* [[$object getInst] getName]])} {
    return scan_shift
  }
  if {$kind eq "pin" && $pin_kind eq "D" && [regexp -- $capture_pattern [[$object getInst] getName]]} {
    return scan_capture
  }
  if {$pin_kind eq "SCE"} {
    return scan_enable
  }
  if {$kind eq "pin" && [regexp -- $sync_pattern [[$object getInst] getName]]} {
    return cross_domain
  }
  if {$timed && $start_clock ne $end_clock} {
    return cross_domain
  }
  if {$kind eq "pin" && [[[$object getInst] getMaster] isBlock]} {
    return macro_pin
  }
  if {!$timed} {
    incr untimed
  }
  return other
}

# AREAS
set classes {cross_domain macro_pin scan_shift scan_capture scan_enable other unattributed}
set area [dict create]
set count [dict create]
foreach class $classes {
  dict set area $class 0.0
  dict set count $class 0.0
}
set cell_area 0.0
set hold_cells 0
set clock_cells 0
set untimed 0
set unresolved 0
set tree_cells 0
set tree_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical $master]} {
    continue
  }
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $size}]
  if {[string match scan_en_* [$inst getName]]} {
    incr tree_cells
    set tree_area [expr {$tree_area + $size}]
  }
  if {![is_hold_cell $inst]} {
    continue
  }

  # A delay cell that feeds clock pins belongs to the clock tree.
  set endpoints [endpoints_of $inst]
  if {$endpoints eq "unresolved"} {
    incr unresolved
    incr hold_cells
    dict set area unattributed [expr {[dict get $area unattributed] + $size}]
    dict set count unattributed [expr {[dict get $count unattributed] + 1}]
    continue
  }
  set clock_pins 0
  foreach endpoint $endpoints {
    lassign $endpoint kind object
    if {$kind eq "pin" && [is_clock_pin $object]} {
      incr clock_pins
    }
  }
  if {$clock_pins} {
    incr clock_cells
    continue
  }
  incr hold_cells
  if {![llength $endpoints]} {
    dict set area unattributed [expr {[dict get $area unattributed] + $size}]
    dict set count unattributed [expr {[dict get $count unattributed] + 1}]
    continue
  }

  # A cell that serves several endpoints shares its area among them.
  set clocks [path_clocks $inst]
  set share [expr {1.0 / [llength $endpoints]}]
  foreach endpoint $endpoints {
    set class [classify $endpoint $clocks $sync_pattern $capture_pattern untimed]
    if {$verbose} {
      lassign $endpoint kind object
      puts "  [$inst getName] [[$inst getMaster] getName] -> [expr {$kind eq "port" ? $object : [pin_name $object]}] $class"
    }
    dict set area $class [expr {[dict get $area $class] + $size * $share}]
    dict set count $class [expr {[dict get $count $class] + $share}]
  }
}

# REPORT
if {$cell_area == 0.0} {
  fail "no standard cells in $::env(HOLD_ODB)"
}
set hold_area 0.0
puts [format "%-14s %8s %10s %8s" class cells area_um2 share_%]
foreach class $classes {
  set class_area [dict get $area $class]
  set hold_area [expr {$hold_area + $class_area}]
  puts [format "%-14s %8.1f %10.1f %8.2f" $class [dict get $count $class] $class_area \
    [expr {100.0 * $class_area / $cell_area}]]
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "%-14s %8d %10.1f %8.2f" total $hold_cells $hold_area $share]
puts [format "standard-cell area %.1f um2 without fill, tap and decap; limit %.1f %%" $cell_area $limit]
puts "delay cells in the clock tree, not counted: $clock_cells"
puts [format "scan enable tree, not counted: %d buffers, %.1f um2" $tree_cells $tree_area]
if {$untimed} {
  puts "endpoints with no timed hold path through their cell, counted as other: $untimed"
}
if {$unresolved} {
  puts "cells whose fanout walk was given up, counted as unattributed: $unresolved"
}
if {$share > $limit} {
  fail [format "hold-fix cells take %.2f %% of standard-cell area, over %.1f %%" $share $limit]
}
puts "PASS hold_fix_report"
