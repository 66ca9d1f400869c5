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

![Routed layout](doc/img/routed.png)

The picture is the routed layout of run R3 (commit 242e651): six SRAMs in
two rows in the north half, the two register banks and the logic in the
south band, the clock pins at the south-west corner and the channel pins on
the east edge.

## Status

The design is **not signed off**. The last whole sign-off run (R3, commit
242e651) passed every check but two, each on a handful of pins, and the
project's own clock report misses the insertion-delay target by 0.17 ns.
Both sign-off items and that miss are listed in
[signoff/pending](signoff/pending); a run of those two checks on R3's layout
with the list in place reads them as OPEN. Figures come from the runs in
[runs/runs.rst](runs/runs.rst); the SRAMs have a typical view only, so every
figure that rests on them (timing at their pins, power, IR drop) is an
estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at ss_100C_1v60, 5% OCV, both modes | met | +0.725 ns func, +0.825 ns shift (sign-off slack, 45 of 45 items) | R3 |
| Hold at ss, tt and ff, both modes | met | worst +0.079 ns (func, ff), +0.142 ns (shift, ff) | R3 |
| Insertion delay CORE_CLK / HCLK / TBCLK at ss | 3.8 / 3.8 / 3.0 ns | 3.97 / 3.53 / 2.77 ns (open) | R3, own clock report |
| Skew per domain | 0.7 ns | 0.45 / 0.05 / 0.01 ns in func; SCAN_CLK 1.21 ns at ss in shift (open) | R3, own clock report |
| Clock-pin slew at tt | 150 ps | 154 ps on 12 of 6,414 pins (open) | R3, sign-off clocks |
| Hold-fix cells | at most 8% of cell area | 0.26% (cross-domain 0.09, macro pin 0.01, scan shift 0.01, other 0.14) | R3, own hold report |
| Static IR drop, SRAMs at 8 mW | at most 3% per rail | 0.24% (estimate) | R3, sign-off ir |
| Throughput (FIGURE issue_per_kcycle) | 1000 | 1000 | bench, workload run |
| Pin latency (FIGURE pin_latency_cycles) | at most 11 cycles | 10 | bench, latency run |
| Size | about 37,000 cells as placed | 36,499 placed (28,570 synthesized) | R3, own size report |
| Scan | 16 chains of at most 450 flops | 16 chains of 77 to 431 flops, each shifted end to end | R3, own scan shift simulation |
| Starting utilization, outline | 45%, 1.4:1 | 45.1%, 1.40:1 (2758 x 1972 um core) | R3, own size report |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 99.5% lines, 96.3% branches; 29 of 30 and 19 of 20 | R3, sign-off |
| Power, workload run | recorded | 117.5 mW, 96.4 mW of it the SRAMs at 8 mW each (estimate) | R3, sign-off power |

Closed: the specification, reference model and testbench (eleven runs),
the RTL (frozen, see below), constraints for both modes, synthesis,
floorplan, power grid, scan, clock trees, routing with no DRC violation,
hold in both modes through a scripted ECO, equivalence, crossings, gate-level
simulation, power and IR drop, and CI through placement.

Open: CORE_CLK insertion at ss (3.97 ns against 3.8 ns after three tree
structures), the SCAN_CLK skew in shift that follows from it, clock-pin slew
at tt on 12 registers and input slew on one antenna-load gate. A rebuild
with a lower tree slew limit (run R5) made the trees worse and was not
kept; see its record.

RTL freeze: the RTL is frozen at commit 242e651 with 319,000 um2 of
synthesized standard cells (28,570 cells) and 362,000 um2 after scan
insertion, which at 45% starting utilization and 1.4:1 gives the
2758 x 1972 um core. Later RTL changes need a reason from a report, a review
or a failing test, written in the commit.

## Building

The project needs the machine's sign-off command `signoff`, which is the
project's sign-off, OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A kit
in `$PDK_ROOT`, Verilator, KLayout, OpenROAD and the tools listed in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step.

| Command | Result |
|---|---|
| `make synth` | netlist and cell counts in build/synth |
| `make place` | floorplan, power grid, scan and placement in build/flow |
| `make final` | clock trees, routing, final DEF and GDS |
| `make eco` | the hold ECO in shift and the views streamed from it |
| `make bench` | every testbench run on the RTL |
| `make ci` | the CI checks (the test command) |
| `make signoff` | the whole sign-off run, then the project's own checks |

Layout runs repeat exactly at a fixed thread count, so the Makefile pins it
at 8 (`THREADS`), the count of runs R2 and R3. From a clean clone, `make ci`
and then `make eco` built the routed GDS with no router violation and no
setup miss; that clone placed at 4 threads, so its layout differs from R3's.

The test command is `make ci`, which `.ci/run` calls: sign-off of the
sources, bench, mutants and coverage; synthesis; the flow through placement
with its legality, supply, floorplan and scan checks; early sign-off of the
placed layout; and equivalence of the placed netlist with the RTL. build/ is
the only output folder, and make rebuilds every result from the committed
files.

## Documents

- [doc/interface.rst](doc/interface.rst): ports, registers, instruction set
  and behaviour, the specification to verify from.
- [doc/plan.rst](doc/plan.rst): units, pipeline, floorplan, clocks, power
  grid, scan, budgets.
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan
  and the test or run that covers each.
- [runs/runs.rst](runs/runs.rst): the runs and their records.
- [signoff/pending](signoff/pending): every item not met yet, with its
  figure.
