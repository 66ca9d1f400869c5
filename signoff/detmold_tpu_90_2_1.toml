include = ["signoff/detmold_tpu_90.limits.toml", "signoff/power_sources.toml"]
name = "detmold_tpu_90_2_1"
design = "grade90/design.json"
# HCLK is core_clk divided by two outside the block with rising edges aligned.
related_clocks = [["CORE_CLK", "HCLK"]]

# Release 2.1's layout and its stream; -D layout= and -D gds= name others,
# such as G6's for the figures before the scan enable stage.
[vars]
layout = "build/grade21/final.def"
gds = "build/grade90/flow/results/sky130hd/detmold_tpu/release_2_1/6_final.gds"

[files]
synth = "build/grade90/synth/detmold_tpu.v"
def = "$layout"
gds = "$gds"

# START
# Release 2.0's layout (G6). The scan enable stage adds the trunk and
# resizes the two branches that read over 1.0 ns of slew at ss; one of them,
# scan_en_branch_buf_8, is placed again, and scan_en_branch_buf_20 keeps its
# place.
[frozen]
start = "build/grade90/final.def"
keep = ["pins", "outline", "clock_tree", "logic", "placement"]
except = ["scan_en_branch_buf_8"]
reason = "the scan enable branch that read 1.24 ns of slew at ss becomes buf_16 and is placed again"

# MODES
[[mode]]
name = "func"
sdc = ["grade90/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["grade90/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["grade90/constraints/capture_2_1.sdc"]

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

# PORTS
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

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
to = ["u_host.held_valid*", "u_host.ready_q*"]
reason = "the held address-phase flag is cleared, and the hreadyout register ready_q set, by hresetn directly, so that no address phase seen while the bus is in reset is taken and hreadyout is high in reset; AHB-Lite releases HRESETn on an HCLK edge, and the SDC times that release at both as a bus input"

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
# Against G6, release 2.1 adds the scan enable trunk, 21 buffers, and
# routes the 24 nets at its cells and the two resized branches, with every
# other net's wires held (eco/held_wiring.tcl); 74 nets whose metal lay over
# the new cells are routed again with them. The bound on nets rerouted
# stays at the 695 that the stage's first form (G7, free routing) reached.
# G6's slack in func and shift (run S6) is held to the picosecond at every
# corner.
[[goal]]
figure = "cells_added"
max = 21

[[goal]]
figure = "nets_rerouted"
max = 695

[[goal]]
figure = "setup_slack_func_ss_100C_1v60_ns"
min = 0.761

[[goal]]
figure = "setup_slack_func_tt_025C_1v80_ns"
min = 2.306

[[goal]]
figure = "setup_slack_func_ff_n40C_1v95_ns"
min = 2.999

[[goal]]
figure = "hold_slack_func_ss_100C_1v60_ns"
min = 0.237

[[goal]]
figure = "hold_slack_func_tt_025C_1v80_ns"
min = 0.152

[[goal]]
figure = "hold_slack_func_ff_n40C_1v95_ns"
min = 0.092

[[goal]]
figure = "setup_slack_shift_ss_100C_1v60_ns"
min = 7.462

[[goal]]
figure = "setup_slack_shift_tt_025C_1v80_ns"
min = 9.122

[[goal]]
figure = "setup_slack_shift_ff_n40C_1v95_ns"
min = 9.911

[[goal]]
figure = "hold_slack_shift_ss_100C_1v60_ns"
min = 0.560

[[goal]]
figure = "hold_slack_shift_tt_025C_1v80_ns"
min = 0.293

[[goal]]
figure = "hold_slack_shift_ff_n40C_1v95_ns"
min = 0.157
