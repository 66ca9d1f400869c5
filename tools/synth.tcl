set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd

set_thread_count 4

# LIBRARIES
# The slow corner comes first because it sets the time unit.
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty [lsort [glob $out_dir/macros/*.lib]]
read_lef -tech $platform/lef/sky130_fd_sc_hd.tlef
read_lef -library $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef -library [lsort [glob $out_dir/macros/*.lef]]
flow_source $platform/setRC.tcl

set_dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# DESIGN RULES
# Registers keep their names and polarity, and none are merged or dropped
# for being constant, so that register-by-register checks against the RTL
# can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units stay as groups of cell names (u_pipe.*) for the unit cell counts,
# while logic is still optimised across their borders.
set_keep_hierarchy -all -across

read_rtl -top detmold_tpu {*}$rtl_files

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIS MARGIN
# Synthesis sees neither the floorplan's long wires nor scan muxes, clock
# skew or repair, and trades any spare time for area. The first placement
# missed by 2.7 ns, so setup is tightened by 2 ns here alone; it cost 0.1%
# of cell area.
set_clock_uncertainty -setup 2.4 [get_clocks CORE_CLK]
set_clock_uncertainty -setup 2.8 [get_clocks HCLK]

# The clock multiplexers at the tree roots are kept exactly as instantiated.
set_dont_touch [get_cells {u_clocks/u_core_mux/u_cell u_clocks/u_hclk_mux/u_cell u_clocks/u_tb_mux/u_cell}]

# SYNTHESIS
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

report_results
write_netlist -flat -paths $out_dir/detmold_tpu.v
