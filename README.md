# Detmold-TPU

Detmold-TPU is a 32-channel multithreaded timer processing unit for an
automotive microcontroller, built in sky130 (sky130_fd_sc_hd cells and
sky130_sram_macros) for a 79 MHz core clock. One thread serves each channel.
The threads share a six-stage barrel pipeline around a 24-bit ALU, which
issues one instruction per core cycle; each channel has two match and two
capture registers, an input filter and output actions next to its pins. A
32-bit AHB-Lite slave loads code and parameters, and the block drives 32
interrupt and 32 DMA request lines. It has four clocks (CORE_CLK, HCLK,
TBCLK, SCAN_CLK), two modes (func, shift), a third (capture) from release
1.2, and eight SRAMs. A 90 MHz grade of the same block, on the same outline
and pins, is in preparation (level detmold_tpu_90, see below).

![Routed layout](doc/img/routed.png)

The picture is the routed layout of releases 1.1 and 1.2 (run R8, an ECO on
R6; release 1.2 keeps it unchanged):
six SRAMs in two rows in the north half, the two register banks and the
logic in the south band, the clock pins at the south-west corner and the
channel pins on the east edge.

## Status

Release 1.2 is signed off. It times scan capture (scan_mode 1, scan_en 0)
at SCAN_CLK's 20 MHz in a third mode, on release 1.1's layout, which the
capture hold stage leaves unchanged since no endpoint misses hold in
capture (worst +0.057 ns at ff). Its sign-off configuration now starts the
frozen check at release 1.0's layout (R6), the frozen design, and bounds
both ECOs together: one cell added and three nets rerouted, as release 1.1
left them. The whole sign-off run with `--record` (R11, commit c644b5b)
gave **SIGNOFF PASS** with 30 checks passed. `make signoff
SIGNOFF_FLAGS=--release` in a clean checkout of 60ded8f, with build/ empty,
the lock folder beside the clone and the bench as it now stands, rebuilt
R6, the 1.1 ECO and the 1.2 stage byte for byte, gave **SIGNOFF PASS** under
the release bars with 31 checks passed (lock and record among them), and
passed every project check, in 67 minutes. In the same checkout, `make
signoff-1.1` and `make signoff-1.0` gave releases 1.1 and 1.0 SIGNOFF PASS
(31 and 30 checks) and passed their project checks, so both keep their
verdicts with the bench as it now stands.

The 90 MHz grade is in preparation. The bench now holds at both grades'
clocks (record B1), and CI runs it at 11.111 ns through sign-off. The trial
T1 (release 1.1's RTL synthesized at 90 MHz and laid out through global
routing in the 79 MHz outline) fails only hresetn to hreadyout (-1.603 ns
in func, -0.090 ns in shift), a path from a bus input to a bus output whose
budget is negative. Its CORE_CLK tree reads 3.92 ns at ss against 3.8 ns,
and the code store's read into the register banks is about -0.01 ns once
corrected by the 79 MHz build's routed offset (an estimate). See the 90 MHz
grade below.

Figures come from those runs (see [runs/runs.rst](runs/runs.rst)); the SRAMs
have a typical view only, so every figure that rests on them (timing at
their pins, power, IR drop) is an estimate. The table is release 1.2's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at ss_100C_1v60, 5% OCV, every mode | met | +0.423 ns func, +0.571 ns shift, +18.039 ns capture (sign-off slack, 63 of 63 items) | R11 |
| Hold at ss, tt and ff, every mode | met | worst +0.073 ns (func, ff), +0.147 ns (shift, ff), +0.057 ns (capture, ff) | R11 |
| Scan capture at 20 MHz (SCAN_CLK 50 ns, tester's shift budget) | met at ss, tt and ff | hold +0.342 / +0.153 / +0.057 ns at ss / tt / ff, the 37 TBCLK crossing first stages included, nothing masked | R11, sign-off slack |
| hresetn release at the slave (AHB-Lite budget 11.4 ns, 0 ns) | met at ss, tt and ff | removal at u_host.held_valid +0.151 ns (ff), recovery +11.6 ns (ss), hreadyout setup +0.987 ns (ss) | R8, sign-off slack |
| Insertion delay CORE_CLK / HCLK / TBCLK at ss | 3.8 / 3.8 / 3.0 ns | 3.69 / 3.46 / 2.79 ns | R10, own clock report |
| Skew per domain | 0.7 ns | 0.35 / 0.05 / 0.02 ns in func; SCAN_CLK 0.35 ns at ss in shift and capture | R10, own clock report |
| Clock-pin slew at tt | 150 ps | 130 ps | R11, sign-off clocks |
| Hold-fix cells | at most 8% of cell area | 0.31% (cross-domain 0.09, macro pin 0.00, scan shift 0.00, scan capture 0.00, other 0.22) | R10, own hold report |
| Static IR drop, SRAMs at 8 mW | at most 3% per rail | 0.24%, 4.3 mV (estimate) | R11, sign-off ir |
| Throughput (FIGURE issue_per_kcycle) | 1000 | 1000 | bench, workload run |
| Pin latency (FIGURE pin_latency_cycles) | at most 11 cycles | 10 | bench, latency run |
| Size | about 37,000 cells as placed | 36,566 placed (28,573 synthesized) | R10, own size report |
| Scan | 16 chains of at most 450 flops | 16 chains of 77 to 431 flops, each shifted end to end; one capture edge checked at 69 first stages | R10, own scan shift and capture simulations |
| Starting utilization, outline | 45%, 1.4:1, die at most 5.6 mm2 | 45.1%, 1.40:1, 2778.4 x 1995.0 um (5.54 mm2) | R6, own size report and sign-off goals |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 99.8% lines, 96.9% branches; 30 of 30 and 19 of 20 | R11, sign-off |
| Power, workload run | recorded | 117.1 mW, 96.4 mW of it the SRAMs at 8 mW each (estimate) | R11, sign-off power |
| ECOs against R6 (releases 1.1 and 1.2 together) | at most 1 cell added and 3 nets rerouted; R8's func and shift slack held at every corner | 1 cell added, 0 removed, resized or moved, 3 nets rerouted; frozen 6 of 6; 12 of 12 slack goals met | R11, sign-off frozen and goals |

Closed: the specification, reference model and testbench (twelve runs),
the RTL (frozen at 1.0, patched for 1.1 in eco/), constraints for all three
modes, synthesis, floorplan, power grid, scan shift and capture, clock
trees, routing with no DRC violation, a two-round ECO on sign-off's
extraction, the release 1.1 and 1.2 ECOs, equivalence, crossings,
gate-level simulation, power and IR drop, the hand-off views and CI through
placement.

Open:

- At-speed capture on the functional clocks is not timed. Capture is timed
  at SCAN_CLK's 20 MHz only.
- The capture test is a zero-delay simulation. It shows that the 37
  crossing first stages and the 32 ch_in first stages capture the right
  values, and sign-off's slack shows their timing.
- The capture hold stage's repair branch (a delay cell at each failing
  first stage) has not run on this layout, since no pin failed.
- One control mutant (the slave's write-mask register) survives. It is
  argued equivalent at the ports from a bounded 40-cycle comparison, not a
  full proof (see the release 1.0 record).
- The bench's reset_host_release run passes on the RTL of releases 1.0 and
  1.1, since in a zero-delay simulation the bridge becomes ready on the
  same edge in both. The 1.1 change is shown by sign-off's slack rows and
  by equivalence, not by the bench.
- The 90 MHz grade is not implemented. Its trial T1 stops at global
  routing, with hresetn to hreadyout failing in func and shift, CORE_CLK
  and SCAN_CLK over 3.8 ns of insertion at ss, and the DE read near zero
  (estimate); the first two stand in signoff/pending. The grade's plan and
  RTL change come next.
- The bench is run at 10.0 to 13.0 ns core periods. A match test with a
  loopback channel is estimated to hold only below about 16 ns, and no
  longer period was tried, apart from the slow core clocks that the bench
  sets itself.

## Release 1.2

- What changed: a capture mode (eco/capture.sdc). Up to 1.1 no mode timed
  capture, so the clock gates' enable checks and the hold of the 37
  functional D pins at the TBCLK crossings' first stages went unchecked,
  and the integration notes asked the test program to mask those flops. In
  capture the tester drives ch_in and the bus inputs on scan_clk with its
  shift timing and holds the resets high. All 37 first stages are timed
  with no exception, and every one meets hold at ss, tt and ff (worst
  +0.057 ns at ff). The earlier misses were measured on R3, whose trees
  lacked the clock buffers that balance scan_clk on the TBCLK side.
- How: the capture constraints and a comment patch to shift's copy in eco/,
  applied by make to copies in build/eco12/src, and eco/capture_hold.tcl
  on R8's routed database, which repairs any first stage that misses hold
  with a delay cell on its D net and otherwise writes the database
  unchanged. signoff/detmold_tpu_1_2.toml adds the mode with SCAN_CLK and
  port entries equal to the specification's shift entries, a [frozen] table
  on R6, the frozen design (pins, outline, clock tree, logic and placement
  kept, release 1.1's rewired flop excepted), and goals: cells_added at
  most 1 and nets_rerouted at most 3 for both ECOs together, and R8's func
  and shift setup and hold slack at ss, tt and ff.
- Commit: 60ded8f, where the release run was made in a clean checkout
  (SIGNOFF PASS under the release bars, with every project check), and
  c644b5b made R11 (SIGNOFF PASS, recorded). Release 1.1 is commit 4c81dbe,
  release 1.0 commit 6975e1b.
  The first configuration started the frozen check at R8, which equals
  release 1.2's final layout, so the check refused to run and the release
  run at 6b5fc85 failed (review row C-3).
- Record: [runs/release_1_2.rst](runs/release_1_2.rst), with sign-off's slack
  rows of the first stages and the Gray bound.
- Views: `make views` writes the 1.2 views, with detmold_tpu_capture.sdc
  beside the func and shift constraints.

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
- Commit: 4c81dbe, where the release run was made, with R8's layout and
  figures (setup +0.423 ns func and +0.571 ns shift at ss, hold +0.073 ns
  and +0.147 ns at ff, SIGNOFF PASS). `make signoff-1.1` runs its
  configuration again: at 60ded8f, in a clean checkout with the new bench,
  SIGNOFF PASS with 31 checks passed, in 60 minutes.
- Record: [runs/release_1_1.rst](runs/release_1_1.rst), with sign-off's slack
  rows before and after the ECO.
- Views: the 1.2 views serve 1.1 as well, since the layout is the same.
  Their Liberty times hresetn with setup and hold arcs against hclk.

## Release 1.0

- Commit 6975e1b. Layout: R6, 36,565 standard cells and eight SRAMs on a
  2778.4 x 1995.0 um die, CORE_CLK at 79 MHz with +0.423 ns of setup slack
  at ss and +0.073 ns of hold slack at ff. The release run
  (`signoff run signoff/detmold_tpu.toml --release`, commit 6e9a9bc) gave
  SIGNOFF PASS. `make signoff-1.0` runs that configuration again: at
  60ded8f, in a clean checkout with the new bench, it gave SIGNOFF PASS
  with 30 checks passed and passed every project check, in 54 minutes.
- Hold: 0.31% of cell area in hold cells, see
  [runs/release_1_0.rst](runs/release_1_0.rst).
- Open at release: hresetn's release, which release 1.1 closes, and
  capture timing, which release 1.2 closes.

## 90 MHz grade (in preparation)

Level detmold_tpu_90 runs CORE_CLK at 11.111 ns and HCLK at 22.222 ns, with
TBCLK and SCAN_CLK at 50 ns, the same function cycle for cycle at the ports,
the same three modes and the 79 MHz grade's outline and pins. Its limits
stand in signoff/detmold_tpu_90.limits.toml, and signoff/detmold_tpu_90.toml
is its first sign-off configuration. The port budgets stay the same in ns,
and the asynchronous crossings are bounded by one core period (11.1 ns).

- Bench: every run passes at core periods of 10.0 to 13.0 ns on the RTL of
  releases 1.0 and 1.1 (record B1,
  [runs/b1_bench_grade_clocks.rst](runs/b1_bench_grade_clocks.rst)). CI
  runs it at 11.111 ns through sign-off with the grade's design.json
  (`make grade90-ci`).
- Trial T1 ([runs/t1_trial_90.rst](runs/t1_trial_90.rst)): release 1.1's
  RTL with release 1.2's constraints at the grade's periods, synthesized
  anew (30,963 cells) and laid out in the 79 MHz outline through global
  routing (39,055 cells placed, 45.2% starting utilization). Early sign-off
  of its DEF passed every check it runs.

| Path or figure at ss (global routing) | Budget | T1 |
|---|---|---|
| hresetn to hreadyout, func | 22.222 - 11.4 - 10.1 - 0.8 = -0.08 ns | -1.603 ns, the only failing endpoint |
| hresetn to hreadyout, shift | 11.1 - 10.0 ns | -0.090 ns, the only failing endpoint |
| host bridge read of the channel registers (worst register path) | 10.71 ns | +0.993 ns |
| match compare, time_copy to out_level | 10.71 ns | +1.120 ns |
| out_level to ch_out, oe_level to ch_oe | 4.41 ns | +1.032, +1.076 ns |
| DE read, code store to the banks' addr1 | 5.16 ns from the falling edge | +1.355 ns, about -0.01 ns with R6's routed offset (estimate) |
| CORE_CLK to HCLK, HCLK to CORE_CLK | 10.31, 10.71 ns | +4.831, +4.701 ns |
| CORE_CLK, SCAN_CLK insertion | 3.8 ns | 3.922, 3.984 ns |
| HCLK, TBCLK insertion | 3.8, 3.0 ns | 3.617, 2.920 ns |

The plan's fixes follow from T1: hreadyout from an HCLK register set
asynchronously by hresetn, which removes the bus-input-to-output path in
func and shift; the CORE_CLK tree's taps and gated groups placed so that a
gate's flops fit one leaf; and the code store, its multiplexer and the
register banks placed for the DE read. The review rows SG-1 to SG-5 in
[doc/design_review.rst](doc/design_review.rst) hold T1's figure for each
finding.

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
| `make eco12-layout` | the release 1.1 layout, then the release 1.2 capture hold stage on it and its GDS |
| `make views` | hand-off views of release 1.2 in build/views: GDS, LEF, Liberty at ss, tt and ff, netlists, SPEF, stand-alone func, shift and capture SDCs |
| `make bench`, `make eco-bench` | every testbench run on the RTL of release 1.0, and of release 1.1 (also release 1.2's RTL) |
| `make grade90-grt` | the 90 MHz grade's sources, synthesis and trial layout through global routing in build/grade90 (4 threads) |
| `make grade90-timing`, `make grade90-clock-report` | the trial's timing by path class in func, shift and capture, and its clock report |
| `make grade90-early`, `make grade90-ci` | early sign-off of the trial's DEF; the grade's bench at 11.111 ns and early sign-off of its netlist |
| `make ci` | the CI checks (the test command) |
| `make signoff` | release 1.2: the whole sign-off run, then the project's own checks (unchanged layout, clock report in three modes, hold, X, scan shift, scan capture, size, equivalence with the 1.1 RTL) |
| `make signoff-1.1`, `make signoff-1.0` | the same for release 1.1 and release 1.0 |

Layout runs repeat exactly at a fixed thread count, so the Makefile pins it
at 8 (`THREADS`). Two builds of R6's scripts from synthesis wrote the same
final DEF, byte for byte. From synthesis to the ECO'd GDS takes about 8
minutes, the release 1.1 ECO on it about 2 more, the release 1.2 stage
about 2 more, and a whole sign-off run about 45. `make signoff` from a clean
checkout took 67 minutes. `make ci` on a clean clone took 10 min 8 s
(`.ci/run` at 60ded8f, 8 threads, empty HOME, beside a sign-off run), and
12 min 3 s at 9dac576.

The test command is `make ci`, which `.ci/run` calls: sign-off of the
release 1.2 configuration's sources, bench, mutants and coverage;
synthesis; the flow through placement with its legality, supply, floorplan and scan checks; early sign-off of the
placed layout; equivalence of the placed netlist with the RTL; and the 90
MHz grade's bench at 11.111 ns and early sign-off of its synthesized
netlist. build/ is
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
