include = ["signoff/detmold_tpu.limits.toml", "signoff/power_sources.toml"]
name = "detmold_tpu_1_3"
design = "build/eco/design.json"
# HCLK is core_clk divided by two outside the block with rising edges aligned.
related_clocks = [["CORE_CLK", "HCLK"]]

# -D layout= names another layout, such as release 1.2's for the figures
# before the scan enable stage.
[vars]
layout = "build/eco13/final.def"

[files]
synth = "build/eco/synth/detmold_tpu.v"
def = "$layout"
gds = "build/flow/results/sky130hd/detmold_tpu/release_1_3/6_final.gds"

# START
# The frozen design is release 1.0's layout. Release 1.1's reset ECO,
# release 1.2's capture hold stage and release 1.3's scan enable stage are
# scripted stages on it, so all three are judged together against that
# start.
[frozen]
start = "build/flow/final.def"
keep = ["pins", "outline", "clock_tree", "logic", "placement"]
except = ["u_bridge.u_hresetn_sync.stage1*", "scan_en_branch_buf_5", "scan_en_branch_buf_20"]
reason = "release 1.1: the bridge synchronizer's first stage takes the AHB slave's synchronized reset in place of the hresetn port; release 1.3: the scan enable branches that read over 1.0 ns of slew at ss become buf_16 and are placed again"

# MODES
[[mode]]
name = "func"
sdc = ["build/eco12/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco12/src/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["eco/capture_1_3.sdc"]

# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/synth/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"
lib = { typical = "build/synth/macros/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
model = ["model/sram/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/synth/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds"
lib = { typical = "build/synth/macros/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }
model = ["model/sram/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

# CLOCKS
# The specification's limits give SCAN_CLK for shift. Capture runs on the
# same tester clock, so it takes the same period and uncertainty.
[[timing.clock]]
name = ["SCAN_CLK"]
modes = ["capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# PORTS
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# AHB-Lite releases HRESETn on an HCLK edge, so the bus inputs' budget holds
# for its release as well.
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 11.4]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# The tester times capture as it times shift.
[[timing.port]]
name = ["*"]
modes = ["capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["ch_in"]
reason = "channel input pins, asynchronous, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_host.u_core_sync.*"]
reason = "the AHB slave sees the core reset as a level through a synchronizer on HCLK"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_host.held_valid*"]
reason = "the held address-phase flag is cleared by hresetn directly, so that no address phase seen while the bus is in reset is taken; AHB-Lite releases HRESETn on an HCLK edge, and the SDC times that release at the flag as a bus input"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn", "tb_rst_n"]
modes = ["func"]
reason = "each reset port clears its own domain's reset synchronizer, which releases on that domain's clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "hresetn", "tb_rst_n"]
modes = ["shift"]
reason = "in shift scan_mode holds every synchronized reset inactive and the resets are static"

[[crossing]]
scheme = "synchroniser"
from = ["u_tbase.gray*", "u_tbase.valid*"]
reason = "time base in Gray code and the time-valid flag, each bit into a two-flop synchronizer on CORE_CLK"

[[crossing]]
scheme = "synchroniser"
from = ["u_tsync.cfg_toggle*"]
reason = "TBCTRL load toggle into a two-flop synchronizer on TBCLK"

[[crossing]]
scheme = "qualified"
from = ["u_tsync.cfg_pre*", "u_tsync.cfg_en*"]
reason = "prescaler and enable words are held from the toggle flip until TBCLK has taken them, and are copied only when the synchronized toggle differs from the acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_tbase.cfg_ack*"]
reason = "load acknowledge back into a two-flop synchronizer on CORE_CLK"

[[crossing]]
scheme = "synchroniser"
from = ["u_tsync.u_valid_sync.q*"]
reason = "the core's view of valid returned into a two-flop synchronizer on TBCLK"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, and the chain ports are tied off in the RTL"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "SEQ against NONSEQ changes nothing in this slave, which reads only htrans[1]"

# ECO TARGETS
# Against release 1.0's layout, release 1.1 added one delay cell and rerouted
# three nets (run R8), and release 1.2 changed nothing. Release 1.3 adds the
# scan enable trunk, 18 buffers, and reroutes the 21 nets at its cells and
# the two resized branches; the router moved the wires of 114 neighbouring
# nets as it cleared its violations (run R12). Release 1.2's slack in func
# and shift (run R8) is held to the picosecond at every corner.
[[goal]]
figure = "cells_added"
max = 19

[[goal]]
figure = "nets_rerouted"
max = 138

[[goal]]
figure = "setup_slack_func_ss_100C_1v60_ns"
min = 0.423

[[goal]]
figure = "setup_slack_func_tt_025C_1v80_ns"
min = 1.904

[[goal]]
figure = "setup_slack_func_ff_n40C_1v95_ns"
min = 2.281

[[goal]]
figure = "hold_slack_func_ss_100C_1v60_ns"
min = 0.292

[[goal]]
figure = "hold_slack_func_tt_025C_1v80_ns"
min = 0.134

[[goal]]
figure = "hold_slack_func_ff_n40C_1v95_ns"
min = 0.072

[[goal]]
figure = "setup_slack_shift_ss_100C_1v60_ns"
min = 0.570

[[goal]]
figure = "setup_slack_shift_tt_025C_1v80_ns"
min = 1.488

[[goal]]
figure = "setup_slack_shift_ff_n40C_1v95_ns"
min = 1.865

[[goal]]
figure = "hold_slack_shift_ss_100C_1v60_ns"
min = 0.437

[[goal]]
figure = "hold_slack_shift_tt_025C_1v80_ns"
min = 0.223

[[goal]]
figure = "hold_slack_shift_ff_n40C_1v95_ns"
min = 0.146
