# DESIGN
foreach lib $::env(SE_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SE_LEFS) {
  read_lef $lef
}
read_def $::env(SE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_spef $::env(SE_SPEF)

# Port budgets follow the built trees, so the flag is set before the
# capture constraints are read.
set ::clock_tree_built 1
read_sdc $::env(SE_SDC)
set_propagated_clock [all_clocks]
set corner $::env(SE_CORNER)
set report [open $::env(SE_REPORT) w]

# TREE
# Every repeater from the port down, with its level, its loads and the
# span of its net.
proc output_iterm {inst} {
  set outputs {}
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    } elseif {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  if {$inputs == 1 && [llength $outputs] == 1} {
    return [lindex $outputs 0]
  }
  return NULL
}

# Half the perimeter of the box round the net's pins
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {($width + $height) / double($::dbu)}]
}

proc total_capacitance {net_name} {
  sta::redirect_string_begin
  report_net -digits 4 $net_name
  set text [sta::redirect_string_end]
  set worst 0.0
  if {[regexp {Total capacitance:\s+([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    set worst [expr {$high ne "" ? max($low, $high) : $low}]
  }
  return $worst
}

proc pin_slew {name} {
  set pin [get_pins $name]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

set port_net [[$block findBTerm scan_en] getNet]
set drivers {}
set sinks {}
set others {}
set frontier [list [list $port_net 0 port]]
while {[llength $frontier]} {
  set frontier [lassign $frontier entry]
  lassign $entry net level driver_name
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [output_iterm $inst]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    incr loads
    if {[[$iterm getMTerm] getName] in {SCE SE}} {
      lappend sinks [list $pin_name [expr {$level + 1}]]
    } elseif {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend frontier [list [$output getNet] [expr {$level + 1}] [$inst getName]]
    } else {
      lappend others $pin_name
    }
  }
  lappend drivers [list $driver_name $level [$net getName] $loads]
}

puts $report "scan enable tree at $corner"
puts $report [format "%d SE and SCE pins, %d other loads, %d drivers (the port included)" \
  [llength $sinks] [llength $others] [llength $drivers]]
foreach name $others {
  puts $report "other load $name"
}

# LEVELS
# Drivers are grouped by the part of the tree that their names give, and
# the depth counts buffers from the port to each pin.
proc tree_role {name} {
  foreach {pattern role} {port port scan_en_root root scan_en_trunk_* trunk scan_en_reach_* trunk
      scan_en_branch_* branch scan_en_leaf_* leaf} {
    if {[string match $pattern $name]} {
      return $role
    }
  }
  return other
}
set roles [dict create]
foreach driver $drivers {
  dict lappend roles [tree_role [lindex $driver 0]] $driver
}
set depths [lmap sink $sinks {expr {[lindex $sink 1] - 1}}]
puts $report ""
puts $report [format "buffers from the port to an SE or SCE pin: %d to %d" \
  [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
puts $report [format "%-7s %8s %8s %8s %8s %10s %10s %10s   %s" part drivers \
  "min fo" "mean fo" "max fo" "max span" "max cap" "max slew" cells]
set driver_rows {}
foreach role {port root trunk branch leaf other} {
  if {![dict exists $roles $role]} {
    continue
  }
  set fanouts {}
  set spans {}
  set caps {}
  set slews {}
  set masters [dict create]
  foreach driver [dict get $roles $role] {
    lassign $driver name level net_name loads
    set net [$block findNet $net_name]
    set span [net_span $net]
    set cap [total_capacitance $net_name]
    set slew 0.0
    set master port
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set load_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set slew [expr {max($slew, [pin_slew $load_name])}]
      } elseif {[$iterm isOutputSignal]} {
        set master [regsub {^sky130_fd_sc_hd__} [[[$iterm getInst] getMaster] getName] ""]
      }
    }
    dict incr masters $master
    lappend fanouts $loads
    lappend spans $span
    lappend caps $cap
    lappend slews $slew
    lappend driver_rows [list $name $master $level $loads $span $cap $slew]
  }
  set summary [join [lmap {master count} $masters {format "%s x%d" $master $count}] ", "]
  puts $report [format "%-7s %8d %8d %8.1f %8d %10.0f %10.3f %10.3f   %s" $role [llength [dict get $roles $role]] \
    [tcl::mathfunc::min {*}$fanouts] [expr {[tcl::mathop::+ {*}$fanouts] / double([llength $fanouts])}] \
    [tcl::mathfunc::max {*}$fanouts] [tcl::mathfunc::max {*}$spans] [tcl::mathfunc::max {*}$caps] \
    [tcl::mathfunc::max {*}$slews] $summary]
}
puts $report "(fanout in pins, span in um round the net's pins, capacitance in pF, slew in ns at the loads)"

# WORST DRIVERS
puts $report ""
puts $report "drivers by worst load slew"
puts $report [format "%-36s %-10s %5s %6s %8s %8s %8s" driver cell depth loads "span um" "cap pF" "slew ns"]
foreach row [lrange [lsort -real -decreasing -index 6 $driver_rows] 0 29] {
  puts $report [format "%-36s %-10s %5d %6d %8.0f %8.4f %8.3f" {*}$row]
}
set over 0
set near 0
set sink_slews {}
foreach sink $sinks {
  set slew [pin_slew [lindex $sink 0]]
  lappend sink_slews $slew
  if {$slew > 1.5} {
    incr over
  }
  if {$slew > 1.45} {
    incr near
  }
}
puts $report [format "SE and SCE pins: worst slew %.3f ns, %d over 1.5 ns, %d over 1.45 ns" \
  [tcl::mathfunc::max {*}$sink_slews] $over $near]

# SLACK AT THE ENABLE PINS
# Setup and hold of every SE and SCE pin against SCAN_CLK, with scan_en
# timed from the port.
set setup_rows {}
set hold_rows {}
foreach sink $sinks {
  set name [lindex $sink 0]
  set pin [get_pins $name]
  lappend setup_rows [list $name [get_property $pin slack_max]]
  lappend hold_rows [list $name [get_property $pin slack_min]]
}
foreach kind {setup hold} {
  set rows [lsort -real -index 1 [set ${kind}_rows]]
  set values [lmap row $rows {lindex $row 1}]
  set failing 0
  foreach value $values {
    if {$value < 0} {
      incr failing
    }
  }
  puts $report ""
  puts $report [format "%s slack at SE and SCE pins: worst %.3f ns, mean %.3f ns, %d below zero" $kind \
    [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $failing]
  foreach row [lrange $rows 0 9] {
    puts $report [format "  %-50s %8.3f" {*}$row]
  }
}

# WORST PATHS
puts $report ""
foreach delay {min max} {
  sta::redirect_string_begin
  report_checks -from [get_ports scan_en] -path_delay $delay -format full_clock_expanded -digits 3
  puts $report [sta::redirect_string_end]
}
close $report
