# CLOCKS
# In capture every tree root selects scan_clk, as in shift, so SCAN_CLK
# reaches every flop of all three domains through the clock multiplexers.
create_clock -name SCAN_CLK -period 50.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.5 [get_clocks SCAN_CLK]
set_clock_uncertainty -hold 0.05 [get_clocks SCAN_CLK]

# MODE
# Scan capture: scan_mode selects scan_clk at the tree roots and holds the
# synchronized resets inactive.
set_case_analysis 1 [get_ports scan_mode]
# scan_en is not held: the tester lowers it after the last shift edge and
# raises it after the capture edge, so it is timed below as a tester input.
# It needs no exception: one SCAN_CLK cycle (50 ns, less the tester's 10 ns
# and 1.5 ns of uncertainty) carries it to every SE and SCE pin.

# RESETS
# The tester holds the three reset ports released for the whole scan test.
# In scan mode they reach only the reset synchronizers' first two stages,
# the AHB slave's core reset flag, the held address-phase flag and the
# hreadyout register, which stay out of capture.
set_case_analysis 1 [get_ports {core_rst_n hresetn tb_rst_n}]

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
# The tester drives and strobes every synchronous port on scan_clk, ch_in
# and scan_en among them, with a fifth of the period outside the block.
# scan_en changes at the earliest at the edge itself (-min 0), so the SE and
# SCE pins nearest the port keep their hold checks against that edge.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival SCAN_CLK]
set timed_inputs [get_ports {scan_en scan_in[*] ch_in[*] hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$scan_outside -max 10.0 $timed_inputs
set_input_delay {*}$scan_outside -min 0.0 $timed_inputs
set_output_delay {*}$scan_outside -max 10.0 [all_outputs]
set_output_delay {*}$scan_outside -min 0.0 [all_outputs]
