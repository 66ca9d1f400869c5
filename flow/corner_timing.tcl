foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
# The sign-off timer reads the DEF, since its database revision is older.
if {[info exists ::env(TIMING_DEF)]} {
  foreach lef $::env(TIMING_LEFS) {
    read_lef $lef
  }
  read_def $::env(TIMING_DEF)
} else {
  read_db $::env(TIMING_ODB)
}

# PARASITICS
# With rules given, the layout is extracted and the SPEF kept for later
# sessions. Cut resistances follow the sign-off extraction.
if {[info exists ::env(TIMING_RULES)]} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(TIMING_RULES)
  write_spef $::env(TIMING_SPEF)
}
read_spef $::env(TIMING_SPEF)

# CONSTRAINTS
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# SLACK
set label [expr {[info exists ::env(TIMING_LABEL)] ? $::env(TIMING_LABEL) : ""}]
foreach {side word} {max setup min hold} {
  set ends [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
  set worst [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : [sta::time_sta_ui [sta::worst_slack_cmd $side]]}]
  puts [format "TIMING %s %s worst %.3f ns, %d endpoints below 0" $label $word $worst [llength $ends]]
  set shown 0
  foreach end $ends {
    if {[incr shown] > 10} {
      break
    }
    puts [format "  %8.3f  %s -> %s" [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

# ELECTRICAL LIMITS
report_check_types -max_slew -max_capacitance -max_fanout -violators
