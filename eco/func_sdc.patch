--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -42,6 +42,13 @@
 set_output_delay {*}$hclk_outside -max 12.7 $request_outputs
 set_output_delay {*}$hclk_outside -min 0.0 $request_outputs
 
+# AHB RESET RELEASE (HCLK)
+# AHB-Lite releases HRESETn on an HCLK edge, so its release takes the bus
+# inputs' budget. This times recovery and removal at the held address-phase
+# flag and the path to hreadyout. The assertion stays asynchronous.
+set_input_delay {*}$hclk_outside -max 11.4 [get_ports hresetn]
+set_input_delay {*}$hclk_outside -min 0.0 [get_ports hresetn]
+
 # CHANNEL OUTPUTS (CORE_CLK)
 set core_outside [at_mean_arrival CORE_CLK]
 set channel_outputs [get_ports {ch_out[*] ch_oe[*]}]
@@ -54,10 +61,10 @@
 set_case_analysis 0 [get_ports {scan_in[*]}]
 
 # ASYNCHRONOUS INPUTS
-# ch_in and the three resets are asynchronous at the port and enter two-flop
-# synchronizers (the resets also clear the synchronizer flops), so only
-# their wire length is bounded and hold is not checked.
-set async_inputs [get_ports {ch_in[*] core_rst_n hresetn tb_rst_n}]
+# ch_in and the core and time-base resets are asynchronous at the port and
+# enter two-flop synchronizers (the resets also clear the synchronizer
+# flops), so only their wire length is bounded and hold is not checked.
+set async_inputs [get_ports {ch_in[*] core_rst_n tb_rst_n}]
 set_max_delay 12.6 -ignore_clock_latency -from $async_inputs
 set_false_path -hold -from $async_inputs
 
@@ -66,6 +73,15 @@
 # netlist with a dot, so the crossing registers are named with either.
 set sep [expr {[llength [get_cells -quiet u_tsync]] ? "/" : "."}]
 
+# HOST RESET SYNCHRONIZER
+# hresetn clears both stages of the HCLK reset synchronizer, which take its
+# release as an asynchronous event. The first stage may go metastable and
+# the second still holds the first stage's low output at that edge, so a
+# release inside the removal window only moves the synchronized release by
+# one HCLK edge. Removal is not checked at these two flops. Recovery is.
+set host_reset_stages [get_pins "u_clocks${sep}u_host_rst${sep}stage1*/RESET_B u_clocks${sep}u_host_rst${sep}stage2*/RESET_B"]
+set_false_path -hold -from [get_ports hresetn] -to $host_reset_stages
+
 # TBCLK TO CORE_CLK
 # The Gray bus, valid and the load acknowledge enter tpu_sync2 first stages.
 # The Gray code changes one bit per step, so a delay bound below one core
