# CROSSING MARGINS
# Worst setup and hold slack of the paths between CORE_CLK and HCLK on the
# final layout in func, at one corner a session, with sign-off's extraction
# of that corner (flow/extract_parasitics.tcl), read from the final DEF by
# OpenROAD's timer. The figures say how far the top may skew hclk against
# core_clk at the pins (see the integration notes).
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
foreach lef $::env(TIMING_LEFS) {
  read_lef $lef
}
read_def $::env(TIMING_DEF)
read_spef $::env(TIMING_SPEF)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
foreach {from to} {CORE_CLK HCLK HCLK CORE_CLK} {
  foreach {delay check} {max setup min hold} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
      utl::error FLW 80 "no $check path from $from to $to"
    }
    set path [lindex $paths 0]
    puts [format "%-3s %-5s %-8s -> %-8s %8.3f  %s -> %s" $::env(TIMING_CORNER) $check $from $to \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
