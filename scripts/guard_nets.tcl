# GUARDED NETS
# Lists the nets on every path whose slack lies within GN_MARGIN_PS of the
# worst, setup and hold, in the mode GN_MODE at one corner: the data
# path, the launch clock path and the capture clock path. The scan enable
# stage of release 2.1 keeps new wire off the tracks beside these nets.
# Ports get the sign-off configuration's driver and load.
foreach lib $::env(GN_LIBS) {
  read_liberty $lib
}
foreach lef $::env(GN_LEFS) {
  read_lef $lef
}
read_def $::env(GN_DEF)
read_spef $::env(GN_SPEF)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set margin [expr {$::env(GN_MARGIN_PS) / 1000.0}]
set out [open $::env(GN_OUT) w]
set mode $::env(GN_MODE)
read_sdc $::env(GN_SDC)
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 [all_inputs]
set_load 0.020 [all_outputs]
foreach side {max min} {
  set worst [sta::worst_slack_cmd $side]
  set paths [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max [expr {$worst * 1e9 + $margin}] -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no $side path in $mode"
  }
  puts "$mode $side: worst [format %.4f [expr {$worst * 1e9}]] ns, [llength $paths] paths within $::env(GN_MARGIN_PS) ps"
  foreach path $paths {
    set pins [[$path path] pins]
    set capture [$path target_clk_path]
    if {$capture ne "NULL" && $capture ne ""} {
      lappend pins {*}[$capture pins]
    }
    foreach pin $pins {
      set net [$pin net]
      if {$net ne "NULL" && $net ne ""} {
        # The layout's own name, with its escapes, for the stage to find.
        puts $out "$mode $side [format %.4f [expr {[$path slack] * 1e9}]] [[sta::sta_to_db_net $net] getName]"
      }
    }
  }
}
close $out
