define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max

# WORST PATHS
set paths [find_timing_paths -path_delay max -group_path_count $::env(TIMING_PATHS) -endpoint_path_count 1 -sort_by_slack]
puts [format "%-8s  %-60s  %s" slack startpoint endpoint]
foreach path $paths {
  puts [format "%8.3f  %-60s  %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
