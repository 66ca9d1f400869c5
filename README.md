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

The picture is the routed layout of release 1.1 (run R8, an ECO on R6):
six SRAMs in two rows in the north half, the two register banks and the
logic in the south band, the clock pins at the south-west corner and the
channel pins on the east edge.

## Status

Release 1.1 is signed off. It is release 1.0's layout (run R6: RTL 242e651,
flow scripts 894f144) with one ECO that times the release of hresetn as an
AHB-Lite bus input (see Release 1.1 below). The whole sign-off run of the
1.1 configuration (R8, `signoff run signoff/detmold_tpu_1_1.toml --record`
at commit 386f9c8) gave **SIGNOFF PASS** with nothing pending. The release run
(`signoff run signoff/detmold_tpu_1_1.toml --release`, commit 4c81dbe) gave
**SIGNOFF PASS** under the release bars, 31 checks passed. `make signoff`
in a clean checkout of 4c81dbe, with build/ empty, rebuilt R6's layout from
synthesis (the same final DEF, byte for byte), made the ECO on it (the same
DEF as R8), gave SIGNOFF PASS with 30 checks passed (its lock check had no
lock folder beside the clone and read N/A), and passed every project check
on the ECO database (clock report, hold report, X check, scan shift, size,
equivalence with the patched RTL) in 52 minutes on 8 threads.
Figures come from those runs (see [runs/runs.rst](runs/runs.rst)); the SRAMs
have a typical view only, so every figure that rests on them (timing at
their pins, power, IR drop) is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at ss_100C_1v60, 5% OCV, both modes | met | +0.423 ns func, +0.571 ns shift (sign-off slack, 45 of 45 items) | R8 |
| Hold at ss, tt and ff, both modes | met | worst +0.073 ns (func, ff), +0.147 ns (shift, ff) | R8 |
| hresetn release at the slave (AHB-Lite budget 11.4 ns, 0 ns) | met at ss, tt and ff | removal at u_host.held_valid +0.151 ns (ff), recovery +11.6 ns (ss), hreadyout setup +0.987 ns (ss) | R8, sign-off slack |
| Insertion delay CORE_CLK / HCLK / TBCLK at ss | 3.8 / 3.8 / 3.0 ns | 3.69 / 3.46 / 2.79 ns | R8, own clock report |
| Skew per domain | 0.7 ns | 0.35 / 0.05 / 0.02 ns in func; SCAN_CLK 0.35 ns at ss in shift | R8, own clock report |
| Clock-pin slew at tt | 150 ps | 130 ps | R8, sign-off clocks |
| Hold-fix cells | at most 8% of cell area | 0.31% (cross-domain 0.09, macro pin 0.00, scan shift 0.00, other 0.22) | R8, own hold report |
| Static IR drop, SRAMs at 8 mW | at most 3% per rail | 0.24%, 4.3 mV (estimate) | R8, sign-off ir |
| Throughput (FIGURE issue_per_kcycle) | 1000 | 1000 | bench, workload run |
| Pin latency (FIGURE pin_latency_cycles) | at most 11 cycles | 10 | bench, latency run |
| Size | about 37,000 cells as placed | 36,566 placed (28,573 synthesized) | R8, own size report |
| Scan | 16 chains of at most 450 flops | 16 chains of 77 to 431 flops, each shifted end to end | R8, own scan shift simulation |
| Starting utilization, outline | 45%, 1.4:1, die at most 5.6 mm2 | 45.1%, 1.40:1, 2778.4 x 1995.0 um (5.54 mm2) | R6, own size report and sign-off goals |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 99.8% lines, 96.9% branches; 30 of 30 and 19 of 20 | R8, sign-off |
| Power, workload run | recorded | 117.1 mW, 96.4 mW of it the SRAMs at 8 mW each (estimate) | R8, sign-off power |
| ECO (release 1.1) | cells added at most 1; R6's setup and hold held | 1 cell added, 0 moved or removed, 3 nets rerouted; +0.423 ns and +0.073 ns | R8, sign-off frozen and goals |

Closed: the specification, reference model and testbench (twelve runs),
the RTL (frozen at 1.0, patched for 1.1 in eco/), constraints for both
modes, synthesis, floorplan, power grid, scan, clock trees, routing with no
DRC violation, a two-round ECO on sign-off's extraction, the release 1.1
ECO, equivalence, crossings, gate-level simulation, power and IR drop, the
hand-off views and CI through placement.

Open:

- Capture (scan_mode 1, scan_en 0) is timed in no mode. In capture the 37
  first stages of the TBCLK crossings are clocked by SCAN_CLK like their
  sources and would miss hold at ff, so the test program must mask them
  (see the integration notes).
- One control mutant (the slave's write-mask register) survives. It is
  argued equivalent at the ports from a bounded 40-cycle comparison, not a
  full proof (see the release 1.0 record).
- The bench's new reset_host_release run passes on the RTL of both
  releases, since in a zero-delay simulation the bridge becomes ready on the
  same edge in both. The 1.1 change is shown by sign-off's slack rows and
  by equivalence, not by the bench.

## Release 1.1

- What changed: hresetn is asserted asynchronously but released on an HCLK
  edge, as AHB-Lite requires, and it clears the slave's held address-phase
  flag and forces hreadyout without a synchronizer. Release 1.0 took it as
  asynchronous, so neither the removal at that flag nor the hreadyout path
  was checked. Release 1.1 gives hresetn the AHB-Lite input budget, feeds
  the bridge's CORE_CLK synchronizer from the slave's synchronized reset
  instead of the port, and adds one delay cell ahead of the flag's clear
  pin (removal from +0.024 to +0.151 ns at ff). Fed from the port and timed
  as a bus input, the synchronizer's path missed by 1.35 ns at ss, and no
  placement of the flop could have met it.
- How: patches in eco/ (RTL, func constraints, bench, design.json) applied
  by make to copies in build/eco/src, and eco/reset_release.tcl on R6's
  routed database, which rewires one pin, adds the cell and reroutes three
  nets with every other cell locked. The sign-off configuration
  signoff/detmold_tpu_1_1.toml holds a [frozen] table on R6 (pins, outline,
  clock tree, logic and placement kept, the rewired flop excepted) and the
  ECO's goals.
- Commit: 4c81dbe, where the release run was made; later commits change
  documents only. Release 1.0 is commit 6975e1b.
- Record: [runs/release_1_1.rst](runs/release_1_1.rst), with sign-off's slack
  rows before and after the ECO.
- Views: `make eco-layout`, then `make views`, write the 1.1 views; their
  Liberty times hresetn with setup and hold arcs against hclk.

## Release 1.0

- Commit 6975e1b. Layout: R6, 36,565 standard cells and eight SRAMs on a
  2778.4 x 1995.0 um die, CORE_CLK at 79 MHz with +0.423 ns of setup slack
  at ss and +0.073 ns of hold slack at ff. The release run
  (`signoff run signoff/detmold_tpu.toml --release`, commit 6e9a9bc) gave
  SIGNOFF PASS. `make signoff-1.0` runs that configuration again: at
  2782760 it rebuilt R6's layout, gave SIGNOFF PASS with 30 checks passed
  and passed every project check, in 48 minutes.
- Hold: 0.31% of cell area in hold cells, see
  [runs/release_1_0.rst](runs/release_1_0.rst).
- Open at release: capture timing, and hresetn's release, which release
  1.1 closes.

RTL freeze: the RTL is frozen at commit 242e651 with 319,000 um2 of
synthesized standard cells (28,570 cells) and 362,000 um2 after scan
insertion, which at 45% starting utilization and 1.4:1 gives the
2758 x 1972 um core. Later RTL changes need a reason from a report, a review
or a failing test, written in the commit; release 1.1's change stands as a
patch in eco/.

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
| `make eco` | two ECO rounds on sign-off's extraction (hold in shift, slew, capacitance) and the GDS streamed from them: release 1.0's layout |
| `make eco-layout` | release 1.0's layout, then the release 1.1 ECO on it, its GDS, and synthesis of the patched sources |
| `make views` | hand-off views of release 1.1 in build/views: GDS, LEF, Liberty at ss, tt and ff, netlists, SPEF, stand-alone SDCs |
| `make bench`, `make eco-bench` | every testbench run on the RTL of release 1.0, and of release 1.1 |
| `make ci` | the CI checks (the test command) |
| `make signoff` | release 1.1: the whole sign-off run, then the project's own checks (clock, hold, X, scan shift, size, equivalence) |
| `make signoff-1.0` | the same for release 1.0 |

Layout runs repeat exactly at a fixed thread count, so the Makefile pins it
at 8 (`THREADS`). Two builds of R6's scripts from synthesis wrote the same
final DEF, byte for byte. From synthesis to the ECO'd GDS takes about 8
minutes, the release 1.1 ECO on it about 2 more, and a whole sign-off run
about 45. `make ci` on a clean clone took 6 min 38 s (`.ci/run` at 2782760, 8 threads,
empty HOME).

The test command is `make ci`, which `.ci/run` calls: sign-off of the
release 1.1 sources, bench, mutants and coverage; synthesis; the flow through placement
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
