# Detmold-TPU

Detmold-TPU is a 32-channel multithreaded timer processing unit for an
automotive microcontroller, built in sky130 (sky130_fd_sc_hd cells and
sky130_sram_macros) for a 79 MHz core clock. One thread serves each channel.
The threads share a six-stage barrel pipeline around a 24-bit ALU, which
issues one instruction per core cycle; each channel has two match and two
capture registers, an input filter and output actions next to its pins. A
32-bit AHB-Lite slave loads code and parameters, and the block drives 32
interrupt and 32 DMA request lines. It has four clocks (CORE_CLK, HCLK,
TBCLK, SCAN_CLK), two modes (func, shift) and eight SRAMs.

![Placed layout](doc/img/placed.png)

The picture is the placed layout of run P2 (commit 478b231): SRAM rows in
the north half, the two register banks and the logic in the south band.

## Status

Figures come from the runs in [runs/runs.rst](runs/runs.rst); the commit of
each is given there. The design is **not signed off**: routing and the whole
sign-off run are still open.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at ss_100C_1v60, 5% OCV | met | +0.97 ns after placement (ideal clocks) | P2 |
| Hold at ss, tt, ff, both modes | met | not run yet | |
| Insertion delay CORE_CLK / HCLK / TBCLK | 3.8 / 3.8 / 3.0 ns | CORE_CLK 5.62 ns at ss on a trial tree | C1 |
| Skew per domain | 0.7 ns | 1.18 ns at ss on a trial tree | C1 |
| Hold-fix cells | at most 8% of cell area | 0.13% after a trial tree | C1 |
| Static IR drop | at most 3% per rail | not run yet | |
| Throughput (FIGURE issue_per_kcycle) | 1000 | 1000 | bench, workload run |
| Pin latency (FIGURE pin_latency_cycles) | at most 11 cycles | 10 | bench, latency run |
| Size | about 37,000 cells | 30,400 synthesized | P2 |
| Scan | 16 chains of at most 450 flops | 16 chains, 77 to 431 flops | P2 |
| Starting utilization, outline | 45%, 1.4:1 | 45.0%, 1.40:1 (2765 x 1977 um core) | P2 |

Closed: the specification, reference model and testbench (ten runs, all
passing), the full-size RTL, constraints for both modes, synthesis,
floorplan, power grid, scan insertion and placement within the timing
target, and CI through placement with equivalence and early sign-off.

Open: clock trees within insertion and skew, routing, GDS, the whole
sign-off run in both modes, coverage and mutants, IR drop, RTL freeze.

## Building

The project needs the machine's sign-off command `signoff`, OpenROAD-flow-
scripts in `$FLOW_HOME`, the sky130A kit in `$PDK_ROOT`, Verilator and the
tools listed in [tools/README.rst](tools/README.rst), which also says which
tool runs each step.

| Command | Result |
|---|---|
| `make synth` | netlist and cell counts in build/synth |
| `make place` | floorplan, power grid, scan and placement in build/flow |
| `make bench` | every testbench run on the RTL |
| `make ci` | the CI checks (the test command) |
| `make signoff` | the whole sign-off run |

The test command is `make ci`, which `.ci/run` calls. build/ is the only
output folder, and make rebuilds every result from the committed files.

## Documents

- [doc/interface.rst](doc/interface.rst): ports, registers, instruction set
  and behaviour, the specification to verify from.
- [doc/plan.rst](doc/plan.rst): units, pipeline, floorplan, clocks, power
  grid, scan, budgets.
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan
  and the test or run that covers each.
- [runs/runs.rst](runs/runs.rst): the runs and their records.
