kind = "block"
kit = "sky130hd"
cells = 37000

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 12.6

[[timing.clock]]
name = ["CORE_CLK"]
modes = ["func"]
period_ns = 12.658
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["HCLK"]
modes = ["func"]
period_ns = 25.316
uncertainty_ns = [0.05, 0.8]

[[timing.clock]]
name = ["TBCLK"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = ["SCAN_CLK"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready"]
modes = ["func"]
input_ns = [0.0, 11.4]

[[timing.port]]
name = ["hrdata", "hreadyout", "hresp"]
modes = ["func"]
output_ns = [0.0, 10.1]

[[timing.port]]
name = ["irq", "dma_req"]
modes = ["func"]
output_ns = [0.0, 12.7]

[[timing.port]]
name = ["ch_out", "ch_oe"]
modes = ["func"]
output_ns = [0.0, 6.3]

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0

[[goal]]
figure = "bench_issue_per_kcycle"
min = 1000

[[goal]]
figure = "bench_pin_latency_cycles"
max = 11

# Outline from the RTL freeze: 45% starting utilization at 1.4:1 gives a
# 2758 x 1972 um core and a 2778 x 1995 um die (5.54 mm2).
[[goal]]
figure = "die_area_um2"
max = 5600000
