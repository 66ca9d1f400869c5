include = ["signoff/detmold_tpu.limits.toml", "signoff/power_sources.toml"]
name = "detmold_tpu_1_4"
design = "design.json"
# HCLK is core_clk divided by two outside the block with rising edges aligned.
related_clocks = [["CORE_CLK", "HCLK"]]

# -D layout= and -D gds= name another layout and its stream.
[vars]
layout = "build/r14/final.def"
gds = "build/flow/results/sky130hd/detmold_tpu/release_1_4/6_final.gds"

[files]
synth = "build/synth/detmold_tpu.v"
def = "$layout"
gds = "$gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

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
scheme = "other"
from = ["hresetn"]
to = ["u_host.held_valid*"]
reason = "the held address-phase flag is cleared by hresetn directly, so that no address phase seen while the bus is in reset is taken; AHB-Lite releases HRESETn on an HCLK edge, and the SDC times that release at the flag as a bus input"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn", "tb_rst_n"]
modes = ["func"]
reason = "each reset port clears its own domain's reset synchronizer, which releases on that domain's clock; core_rst_n also clears the AHB slave's core reset flag, which a two-flop synchronizer on HCLK follows, and core_rst_n and tb_rst_n together clear the CORE_CLK synchronizer of the time-base load handshake"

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
