# CLOCKS
# In shift every tree root selects scan_clk, so SCAN_CLK reaches every flop
# of all three domains.
create_clock -name SCAN_CLK -period 50.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.5 [get_clocks SCAN_CLK]
set_clock_uncertainty -hold 0.05 [get_clocks SCAN_CLK]

# MODE
# Scan shift: scan_mode selects scan_clk at the tree roots and holds the
# synchronized resets inactive.
set_case_analysis 1 [get_ports scan_mode]
# scan_en selects the scan inputs of every flop and opens the clock gates.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# PORT ELECTRICAL
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORTS (SCAN_CLK)
# The tester drives and strobes every synchronous port on scan_clk in shift,
# with a fifth of the period outside the block.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival SCAN_CLK]
set timed_inputs [get_ports {scan_in[*] hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$scan_outside -max 10.0 $timed_inputs
set_input_delay {*}$scan_outside -min 0.0 $timed_inputs
set_output_delay {*}$scan_outside -max 10.0 [all_outputs]
set_output_delay {*}$scan_outside -min 0.0 [all_outputs]

# ASYNCHRONOUS INPUTS
# ch_in and the three resets stay asynchronous in shift. Their paths are
# bounded as in the functional mode, and hold is not checked.
set async_inputs [get_ports {ch_in[*] core_rst_n hresetn tb_rst_n}]
set_max_delay 12.6 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# FUNCTIONAL CROSSINGS
# In shift scan_en selects the scan input of every flop, so the functional D
# pins at the TBCLK crossings capture nothing, and their hold is not checked
# here. The capture mode checks it with both trees on SCAN_CLK, and the
# functional mode bounds the crossings themselves.
set sep [expr {[llength [get_cells -quiet u_tsync]] ? "/" : "."}]
set crossing_pins [get_pins "u_tsync${sep}u_gray_sync${sep}stage1*/D u_tsync${sep}u_valid_sync${sep}stage1*/D u_tsync${sep}u_ack_sync${sep}stage1*/D u_tbase${sep}u_toggle_sync${sep}stage1*/D u_tbase${sep}u_return_sync${sep}stage1*/D u_tbase${sep}pre_cur*/D u_tbase${sep}en_cur*/D"]
set_false_path -hold -to $crossing_pins
