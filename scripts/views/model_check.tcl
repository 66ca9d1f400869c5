read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_LEF)
read_liberty $::env(VIEWS_MODEL)
read_verilog $::env(VIEWS_WRAPPER)
link_design $::env(VIEWS_WRAPPER_TOP)

# The model holds the tree's latency in its arcs, and an ideal clock would
# take it off the capture edge, so clocks are propagated as at the top.
set sdc_corner $::env(VIEWS_CORNER)
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# MODEL FIGURES
set out [open $::env(VIEWS_MODEL_FIGURES) w]
set block_figures [open $::env(VIEWS_FIGURES)]
foreach line [split [string trim [read $block_figures]] \n] {
  lassign $line direction check port
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set path_end [lindex [find_timing_paths $option [get_ports $port] -path_delay $delay -sort_by_slack] 0]
  if {$path_end eq ""} {
    utl::error FLW 88 "the model has no $check path through $port"
  }
  puts $out [format "%s %s %s %s %s %.4f" $direction $check $port \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
    [get_property $path_end slack]]
}
close $block_figures
close $out
