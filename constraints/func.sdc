# CLOCKS
create_clock -name CORE_CLK -period 12.658 [get_ports core_clk]
create_clock -name HCLK -period 25.316 [get_ports hclk]
create_clock -name TBCLK -period 50.0 [get_ports tb_clk]

# HCLK is core_clk divided by two outside the block with rising edges
# aligned, so both clocks start at 0 and every crossing between them is
# timed as a one-core-cycle path without an exception.
set_clock_uncertainty -setup 0.4 [get_clocks CORE_CLK]
set_clock_uncertainty -setup 0.8 [get_clocks HCLK]
set_clock_uncertainty -setup 1.5 [get_clocks TBCLK]
set_clock_uncertainty -hold 0.05 [get_clocks {CORE_CLK HCLK TBCLK}]

# MODE
# Functional mode: scan_mode selects the functional clock at every tree root
# and scan_en keeps the flops and clock gates on their functional inputs.
set_case_analysis 0 [get_ports scan_mode]
# scan_en is static at 0 outside scan shift.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# PORT ELECTRICAL
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# AHB-LITE AND REQUEST LINES (HCLK)
source /opt/signoff/sdc.tcl
set hclk_outside [at_mean_arrival HCLK]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$hclk_outside -max 11.4 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$hclk_outside -max 10.1 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs
set request_outputs [get_ports {irq[*] dma_req[*]}]
set_output_delay {*}$hclk_outside -max 12.7 $request_outputs
set_output_delay {*}$hclk_outside -min 0.0 $request_outputs

# AHB RESET RELEASE (HCLK)
# AHB-Lite releases HRESETn on an HCLK edge, so its release takes the bus
# inputs' budget. This times recovery and removal at the held address-phase
# flag and the path to hreadyout. The assertion stays asynchronous.
set_input_delay {*}$hclk_outside -max 11.4 [get_ports hresetn]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports hresetn]

# CHANNEL OUTPUTS (CORE_CLK)
set core_outside [at_mean_arrival CORE_CLK]
set channel_outputs [get_ports {ch_out[*] ch_oe[*]}]
set_output_delay {*}$core_outside -max 6.3 $channel_outputs
set_output_delay {*}$core_outside -min 0.0 $channel_outputs

# SCAN CHAIN INPUTS
# scan_in reaches only the scan data pins of flops of all three domains,
# which scan_en holds off in this mode, and is static outside scan shift.
set_case_analysis 0 [get_ports {scan_in[*]}]

# ASYNCHRONOUS INPUTS
# ch_in and the core and time-base resets are asynchronous at the port and
# enter two-flop synchronizers (the resets also clear the synchronizer
# flops), so only their wire length is bounded and hold is not checked.
set async_inputs [get_ports {ch_in[*] core_rst_n tb_rst_n}]
set_max_delay 12.6 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# CLOCK DOMAIN CROSSINGS
# Synthesis sees the units as modules and joins names with /, the flat
# netlist with a dot, so the crossing registers are named with either.
set sep [expr {[llength [get_cells -quiet u_tsync]] ? "/" : "."}]

# HOST RESET SYNCHRONIZER
# hresetn clears both stages of the HCLK reset synchronizer, which take its
# release as an asynchronous event. The first stage may go metastable and
# the second still holds the first stage's low output at that edge, so a
# release inside the removal window only moves the synchronized release by
# one HCLK edge. Removal is not checked at these two flops. Recovery is.
set host_reset_stages [get_pins "u_clocks${sep}u_host_rst${sep}stage1*/RESET_B u_clocks${sep}u_host_rst${sep}stage2*/RESET_B"]
set_false_path -hold -from [get_ports hresetn] -to $host_reset_stages

# TBCLK TO CORE_CLK
# The Gray bus, valid and the load acknowledge enter tpu_sync2 first stages.
# The Gray code changes one bit per step, so a delay bound below one core
# period keeps every sampled word within one step of the time.
set tb_to_core [get_pins "u_tsync${sep}u_gray_sync${sep}stage1*/D u_tsync${sep}u_valid_sync${sep}stage1*/D u_tsync${sep}u_ack_sync${sep}stage1*/D"]
set_max_delay 12.6 -ignore_clock_latency -from [get_clocks TBCLK] -to $tb_to_core
set_false_path -hold -from [get_clocks TBCLK] -to $tb_to_core

# CORE_CLK TO TBCLK
# The load toggle and the valid return enter tpu_sync2 first stages. The
# prescaler and enable words are held while the toggle passes its
# synchronizer, and copied only after it, so a bound below one core period
# makes them settle before they are read.
set core_to_tb [get_pins "u_tbase${sep}u_toggle_sync${sep}stage1*/D u_tbase${sep}u_return_sync${sep}stage1*/D u_tbase${sep}pre_cur*/D u_tbase${sep}en_cur*/D"]
set_max_delay 12.6 -ignore_clock_latency -from [get_clocks CORE_CLK] -to $core_to_tb
set_false_path -hold -from [get_clocks CORE_CLK] -to $core_to_tb
