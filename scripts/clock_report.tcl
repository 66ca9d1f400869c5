set mode $::env(CLOCK_MODE)
set corners {ss tt ff}
set insertion_limit [dict create CORE_CLK 3.8 HCLK 3.8 TBCLK 3.0 SCAN_CLK 3.8]
set skew_limit 0.7

# DESIGN
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $::env(CELL_LIB_[string toupper $corner]) $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(CLOCK_DEF)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# The tree's own spread is wanted here, so the OCV derates of the mode
# are taken off before arrivals are read.
unset_timing_derate

# PARASITICS
# A routed layout is extracted at each corner with its own rules (max RC at
# ss, min at ff). A layout without signal wires is estimated from placement.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef_dir [file dirname $::env(CLOCK_REPORT)]
  foreach corner $corners {
    extract_parasitics -ext_model_file $::env(RC_RULES_[string toupper $corner])
    write_spef $spef_dir/clock_report_$corner.spef
  }
  foreach corner $corners {
    if {[catch {read_spef -scene $corner $spef_dir/clock_report_$corner.spef}]} {
      read_spef -corner $corner $spef_dir/clock_report_$corner.spef
    }
  }
} else {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
}

# ARRIVALS
# The rise-to-rise lines of report_clock_latency give the earliest and the
# latest arrival at register clock pins.
proc clock_latency {clock corner} {
  # Newer timers name a corner a scene.
  sta::redirect_string_begin
  if {[catch {report_clock_latency -clocks [get_clocks $clock] -scenes $corner -digits 3}]} {
    report_clock_latency -clock [get_clocks $clock] -corner $corner -digits 3
  }
  set text [sta::redirect_string_end]
  set section [lindex [split [string map {"fall -> fall" \x01} $text] \x01] 0]
  foreach line [split $section \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> earliest latest]} {
      return [list $earliest $latest]
    }
  }
  return {}
}

set out [open $::env(CLOCK_REPORT) w]
set header [format "%-7s %-9s %-6s %9s %9s %9s %9s %s" mode clock corner earliest insertion limit skew result]
puts $header
puts $out $header
set misses 0
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  foreach corner $corners {
    set latency [clock_latency $clock $corner]
    if {![llength $latency]} {
      set line [format "%-7s %-9s %-6s %s" $mode $clock $corner "no arrivals found: FAIL"]
      incr misses
    } else {
      lassign $latency earliest latest
      set skew [expr {$latest - $earliest}]
      set limit [dict get $insertion_limit $clock]
      set result [expr {$latest <= $limit && $skew <= $skew_limit ? "pass" : "FAIL"}]
      if {$result ne "pass"} {
        incr misses
      }
      set line [format "%-7s %-9s %-6s %9.3f %9.3f %9.1f %9.3f %s" \
        $mode $clock $corner $earliest $latest $limit $skew $result]
    }
    puts $line
    puts $out $line
  }
}
close $out

if {$misses} {
  puts "clock report: $misses misses in mode $mode"
  exit 1
}
exit 0
