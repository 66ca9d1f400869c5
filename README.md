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

The picture is the routed layout of release 1.0 (run R6): six SRAMs in two
rows in the north half, the two register banks and the logic in the south
band, the clock pins at the south-west corner and the channel pins on the
east edge.

## Status

Release 1.0 is signed off. Its layout is run R6 (RTL 242e651, flow scripts
894f144), rebuilt byte for byte at the release commit. The whole sign-off
run of R6 gave **SIGNOFF PASS** with nothing pending, the release run
(`signoff run signoff/detmold_tpu.toml --release`) gave **SIGNOFF PASS**
under the release bars, and every project check passed on the layout.
`make signoff` in a clean checkout of a056a94 (the design, scripts and
bench of 1.0) rebuilt the same layout from synthesis, gave SIGNOFF PASS
and passed every project check (clock report, hold report, X check, scan
shift, size) in 50 minutes; its lock check had no lock folder beside the
clone and read N/A.
Figures come from those runs (see [runs/runs.rst](runs/runs.rst)); the SRAMs
have a typical view only, so every figure that rests on them (timing at
their pins, power, IR drop) is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at ss_100C_1v60, 5% OCV, both modes | met | +0.423 ns func, +0.566 ns shift (sign-off slack, 45 of 45 items) | R6 |
| Hold at ss, tt and ff, both modes | met | worst +0.073 ns (func, ff), +0.147 ns (shift, ff) | R6 |
| Insertion delay CORE_CLK / HCLK / TBCLK at ss | 3.8 / 3.8 / 3.0 ns | 3.69 / 3.46 / 2.79 ns | R6, own clock report |
| Skew per domain | 0.7 ns | 0.35 / 0.05 / 0.02 ns in func; SCAN_CLK 0.35 ns at ss in shift | R6, own clock report |
| Clock-pin slew at tt | 150 ps | 130 ps | R6, sign-off clocks |
| Hold-fix cells | at most 8% of cell area | 0.31% (cross-domain 0.17, macro pin 0.00, scan shift 0.00, other 0.13) | R6, own hold report |
| Static IR drop, SRAMs at 8 mW | at most 3% per rail | 0.24% (estimate) | R6, sign-off ir |
| Throughput (FIGURE issue_per_kcycle) | 1000 | 1000 | bench, workload run |
| Pin latency (FIGURE pin_latency_cycles) | at most 11 cycles | 10 | bench, latency run |
| Size | about 37,000 cells as placed | 36,565 placed (28,570 synthesized) | R6, own size report |
| Scan | 16 chains of at most 450 flops | 16 chains of 77 to 431 flops, each shifted end to end | R6, own scan shift simulation |
| Starting utilization, outline | 45%, 1.4:1, die at most 5.6 mm2 | 45.1%, 1.40:1, 2778.4 x 1995.0 um (5.54 mm2) | R6, own size report and sign-off goals |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 99.5% lines, 96.3% branches; 30 of 30 and 19 of 20 | release run, sign-off |
| Power, workload run | recorded | 117.1 mW, 96.4 mW of it the SRAMs at 8 mW each (estimate) | R6, sign-off power |

Closed: the specification, reference model and testbench (eleven runs),
the RTL (frozen, see below), constraints for both modes, synthesis,
floorplan, power grid, scan, clock trees, routing with no DRC violation, a
two-round ECO on sign-off's extraction, equivalence, crossings, gate-level
simulation, power and IR drop, the hand-off views and CI through placement.

Open:

- Capture (scan_mode 1, scan_en 0) is timed in no mode. In capture the 37
  first stages of the TBCLK crossings are clocked by SCAN_CLK like their
  sources and would miss hold at ff, so the test program must mask them
  (see the integration notes).
- hresetn is timed as an asynchronous input, so sign-off does not check
  the removal at the slave's held address-phase flag, which hresetn clears
  directly. Timed as a bus input on R6's layout it reads +0.034 ns at ss
  and +0.026 ns at ff (own run, sign-off's extraction). Constraints that
  time it so (run R7) failed sign-off's constraint check and were not kept.

## Release 1.0

- Layout: R6, 36,565 standard cells and eight SRAMs on a 2778.4 x 1995.0 um
  die, CORE_CLK at 79 MHz with +0.423 ns of setup slack at ss and +0.073 ns
  of hold slack at ff.
- Hand-off views: `make eco`, then `make views`, which writes build/views
  and checks every file: the GDS with the SRAMs merged, the LEF abstract
  (met1 to met4 obstructed, VDD and VSS as met5 strap pins), Liberty
  models at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 for func, the
  netlist with and without supply pins, SPEF at max and min RC, and
  stand-alone SDCs for func and shift. [doc/integration.rst](doc/integration.rst)
  gives what the views do not say, and their limits.
- Hold: 0.31% of cell area in hold cells, see
  [runs/release_1_0.rst](runs/release_1_0.rst).
- Open at release: the two items under Open above, neither a sign-off
  check.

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
| `make eco` | two ECO rounds on sign-off's extraction (hold in shift, slew, capacitance) and the GDS streamed from them |
| `make views` | hand-off views in build/views: GDS, LEF, Liberty at ss, tt and ff, netlists, SPEF, stand-alone SDCs |
| `make bench` | every testbench run on the RTL |
| `make ci` | the CI checks (the test command) |
| `make signoff` | the whole sign-off run, then the project's own checks |

Layout runs repeat exactly at a fixed thread count, so the Makefile pins it
at 8 (`THREADS`). Two builds of R6's scripts from synthesis wrote the same
final DEF, byte for byte. From synthesis to the ECO'd GDS takes about 8
minutes, and a whole sign-off run about 45. `make ci` on a clean clone
took 5 min 46 s (`.ci/run` at a056a94, 8 threads).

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
- [doc/integration.rst](doc/integration.rst): what chip integration needs
  beyond the views: clocks, resets, scan, power, pins and the views' limits.
- [runs/runs.rst](runs/runs.rst): the runs and their records.
- [signoff/pending](signoff/pending): every item not met yet, with its
  figure.
