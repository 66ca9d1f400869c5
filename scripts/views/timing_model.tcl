source [file dirname [info script]]/corner_timing.tcl

# TIMING MODEL
write_timing_model -library_name $::env(VIEWS_MODEL_NAME) -cell_name [[ord::get_db_block] getName] \
  $::env(VIEWS_MODEL)

# BLOCK FIGURES
# The worst clocked input-to-register and register-to-output paths at
# setup, with the worst hold path through the same port, for comparison
# with the model.
proc is_port {pin} {
  return [expr {[string first / [get_full_name $pin]] < 0}]
}
proc worst_port_path {direction} {
  set ports [expr {$direction eq "input" ? [all_inputs] : [all_outputs]}]
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach path [find_timing_paths $option $ports -path_delay max -sort_by_slack \
      -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[get_property $path startpoint_clock] ne "" && [get_property $path endpoint_clock] ne ""
        && [is_port $start] != [is_port $end]} {
      return $path
    }
  }
  utl::error FLW 86 "no clocked $direction path"
}

# The model can't see the clock reconvergence credit between the launching
# register and the reference register, so the block's credit is written too.
set out [open $::env(VIEWS_FIGURES) w]
foreach direction {input output} {
  set setup [worst_port_path $direction]
  set port [get_property $setup [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set hold [lindex [find_timing_paths $option $port -path_delay min -sort_by_slack] 0]
  if {$hold eq ""} {
    utl::error FLW 87 "no hold path through [get_full_name $port]"
  }
  foreach check {setup hold} delay {max min} path_end [list $setup $hold] {
    with_output_to_variable text {report_checks $option $port -path_delay $delay -digits 6}
    set credit 0.0
    regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit
    puts $out [format "%s %s %s %s %s %.4f %.4f" $direction $check [get_full_name $port] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
      [get_property $path_end slack] [expr {abs($credit)}]]
  }
}
close $out
