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

# One core period bounds the asynchronous crossings.
[timing]
max_delay_ns = 11.1

# 90 MHz grade: CORE_CLK at 90 MHz, HCLK at half of it with rising edges
# aligned. TBCLK and the tester clock are those of the 79 MHz grade.
[[timing.clock]]
name = ["CORE_CLK"]
modes = ["func"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["HCLK"]
modes = ["func"]
period_ns = 22.222
uncertainty_ns = [0.05, 0.8]

[[timing.clock]]
name = ["TBCLK"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = ["SCAN_CLK"]
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# The port budgets stay those of the 79 MHz grade in ns. hresetn is released
# on an HCLK edge, as AHB-Lite requires, and takes the bus inputs' budget.
[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hresetn"]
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

# The outline and pins of the 79 MHz grade: 2778.4 x 1995.0 um (5.54 mm2).
[[goal]]
figure = "die_area_um2"
max = 5600000
