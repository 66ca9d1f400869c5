# Detmold-TPU

Detmold-TPU is a 32-channel multithreaded timer processing unit for an
automotive microcontroller, built in sky130 (sky130_fd_sc_hd cells and
sky130_sram_macros). One thread serves each channel. The threads share a
six-stage barrel pipeline around a 24-bit ALU, which issues one instruction
per core cycle; each channel has two match and two capture registers, an
input filter and output actions next to its pins. A 32-bit AHB-Lite slave
loads code and parameters, and the block drives 32 interrupt and 32 DMA
request lines. It has four clocks (CORE_CLK, HCLK, TBCLK, SCAN_CLK), three
modes (func, shift, capture) and eight SRAMs. It comes in two grades on one
outline with the same pins: 79 MHz (level detmold_tpu, release 1.4) and
90 MHz (level detmold_tpu_90, release 2.2).

![Routed layout of release 1.4](doc/img/routed.png)

The picture is R14, the routed layout of release 1.4: six SRAMs in two rows
in the north half, the two register banks and the logic in the south band,
the clock pins at the south-west corner and the channel pins on the east
edge.

## Status

Releases 1.4 (79 MHz) and 2.2 (90 MHz) are the current releases. Both are
built from the RTL in rtl/, the 90 MHz grade with its own AHB slave
(grade90/rtl), and laid out from synthesis on the frozen outline: R14 is
release 1.4's layout and G9 is release 2.2's. Releases 1.0 to 1.3 and 2.0
to 2.1 are superseded. The faults that 1.4 and 2.2 repair, their tests and
the runs are recorded in
[runs/release_1_4_2_2.rst](runs/release_1_4_2_2.rst). The superseded
releases' patches, ECO scripts, make files and sign-off configurations
(eco/*.patch, eco/eco.mk, eco/eco12.mk, eco/scan_en.mk,
eco/reset_release.tcl, eco/held_wiring.tcl, grade90/scan_en_guard_nets.txt,
signoff/detmold_tpu.toml and the _1_1, _1_2, _1_3, _90 and _90_2_1
configurations) stay in the tree outside the build and CI, and run at
commit ac81713.

A release is signed off once one `make signoff` run in a clean checkout,
which rebuilds both levels from the committed files, gives **SIGNOFF PASS**
at both levels and the project's own checks pass after each.
Both releases are signed off by such a run: `make signoff
SIGNOFF_FLAGS=--release` in a clean clone of db7cd28 with build/ empty
rebuilt R14 and G9 byte for byte and gave **SIGNOFF PASS** under the release
bars for release 1.4 (30 checks passed, lock and record among them) and
release 2.2 (30 checks passed), and the project's own checks passed after
each (the release run in [runs/runs.rst](runs/runs.rst)). Every figure of
the two runs but the simulator's run time equals that of the whole sign-off
runs with `--record` in the working tree, S12 on R14 and S11 on G9.

Figures come from the runs named in the tables (see
[runs/runs.rst](runs/runs.rst)): S12 is the whole sign-off run of release
1.4 on R14 and S11 that of release 2.2 on G9, both with `--record` in the
working tree, and "own" names the project's checks (`make r14-checks`,
`make g22-checks`) on the same layouts. The build files of S12 are those of
commit 27f84bd, and those of S11 those of 01bd31c, from which nothing that G9
reads has changed but the bench list and the 79 MHz flow's scripts. The SRAMs have a typical view only,
so every figure that rests on them (timing at their pins, power, IR drop)
is an estimate.

The bench has one test more than the bench of those runs: an OUTCTL write
in the cycle in which one match fires alone, on every channel
([runs/b2_outctl_one_match.rst](runs/b2_outctl_one_match.rst)). Sign-off's
lock, design, bench, coverage and mutant checks passed with it for both
releases, with the coverage and mutant figures of the tables below. The
whole sign-off run of either release has not been repeated with it.

### Release 1.4, 79 MHz (level detmold_tpu)

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at ss_100C_1v60, 5% OCV, every mode | met | +0.505 ns func, +0.688 ns shift, +19.084 ns capture (63 of 63 slack items) | S12 |
| Hold at ss, tt and ff, every mode | met | worst +0.062 ns (capture, ff); func +0.112 ns, shift +0.132 ns at ff | S12 |
| Insertion delay CORE_CLK / HCLK / TBCLK at ss | 3.8 / 3.8 / 3.0 ns | 3.540 / 2.995 / 2.803 ns | R14, own clock report |
| Insertion SCAN_CLK at ss, shift and capture | 3.8 ns (the plan's) | 3.609 ns | R14, own clock report |
| Skew per domain | 0.7 ns | 0.53 / 0.08 / 0.01 ns at ss in func; SCAN_CLK 0.53 ns | R14, own clock report |
| Clock-pin slew at tt | 150 ps | 128 ps | S12, sign-off clocks |
| Scan enable tree | slew under 1.5 ns at ss | 0.823 ns in the tree, 0.782 ns at the 6,773 SE and SCE pins; hold +1.199 ns at ff | R14, own scan enable report |
| Hold-fix cells | at most 8% of cell area | 0.22% (cross-domain 0.07, macro pin 0.00, scan shift 0.02, scan capture 0.00, other 0.13) | R14, own hold report |
| Static IR drop, SRAMs at 8 mW | at most 3% per rail | 0.24%, 4.3 mV (estimate) | S12, sign-off ir |
| Power, workload run | recorded | 117.8 mW, 96.4 mW of it the SRAMs (estimate) | S12, sign-off power |
| Throughput (FIGURE issue_per_kcycle) | 1000 | 1000 | S12, bench |
| Pin latency (FIGURE pin_latency_cycles) | at most 11 cycles | 10 | S12, bench |
| Size | about 37,000 cells as placed; synthesized at most 55,500 | 28,912 synthesized, 36,473 placed | S12, sign-off size |
| Outline | 45%, 1.4:1, die at most 5.6 mm2 | 2778.4 x 1994.96 um (5.54 mm2), frozen with the RTL | S12 |
| Scan | 16 chains of at most 450 flops | 16 chains of 77 to 434 flops, each shifted end to end; capture at 69 first stages | R14, own scan shift and capture |
| Coverage, mutants | 90%; bars of the limits | 99.8% lines, 97.0% branches; 93.3% of 30 and 95% of 20 control mutants caught | S12, sign-off |
| Equivalence | proved | final netlist of R14 equivalent to the RTL | R14, equivalence checker (tools/) |

### Release 2.2, 90 MHz (level detmold_tpu_90)

![Routed layout of release 2.2](doc/img/routed_90.png)

G9, release 2.2's layout: the 79 MHz grade's floorplan, with the grade's
own clock trunk, reset tree, DE read chain and channel strip.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at ss_100C_1v60, 5% OCV, every mode | met | +0.963 ns func, +7.253 ns shift, +19.729 ns capture (63 of 63 slack items) | S11 |
| Hold at ss, tt and ff, every mode | met | worst +0.036 ns (capture, ff); func +0.097 ns, shift +0.130 ns at ff | S11 |
| Insertion CORE_CLK / HCLK / TBCLK at ss | 3.8 / 3.8 / 3.0 ns | 3.399 / 2.885 / 2.629 ns; SCAN_CLK 3.511 ns | G9, own clock report |
| Skew per domain | 0.7 ns | 0.52 / 0.07 / 0.01 ns at ss in func; SCAN_CLK 0.57 ns | G9, own clock report |
| Clock-pin slew at tt | 150 ps | 136 ps | S11, sign-off clocks |
| Scan enable tree | slew under 1.5 ns at ss | 0.906 ns in the tree and at the 6,774 SE and SCE pins; hold +1.066 ns at ff | G9, own scan enable report |
| Hold-fix cells | at most 8% of cell area | 0.29% (cross-domain 0.00, macro pin 0.00, scan shift 0.05, scan capture 0.00, other 0.24) | G9, own hold report |
| Static IR drop, SRAMs at 8 mW | at most 3% per rail | 0.25%, 4.5 mV (estimate) | S11, sign-off ir |
| Power, workload run | recorded | 125.3 mW, 100.9 mW of it the SRAMs (estimate) | S11, sign-off power |
| Throughput and pin latency at 11.111 ns | 1000; at most 11 cycles | 1000; 10 | S11, bench |
| Size, outline | same outline; synthesized at most 55,500 | 31,305 synthesized, 38,124 placed; 2778.4 x 1994.96 um | S11, G9 own size report |
| Scan | 16 chains of at most 450 flops | 16 chains of 77 to 434 flops, each shifted end to end; capture at 69 first stages | G9, own scan shift and capture |
| Coverage, mutants | 90%; bars of the limits | 99.8% lines, 97.1% branches; 93.3% of 30 and 100% of 20 control mutants caught | S11, sign-off |
| Equivalence | proved | final netlist of G9 equivalent to the grade's RTL | G9, equivalence checker (tools/) |

### Scan enable trees

![Scan enable tree of release 1.4](doc/img/scan_en_14.png)

The scan enable tree of R14 drawn over the cells by `make scan-en-pictures`
(scripts/scan_en_picture.tcl): leaves yellow, branches cyan, and the trunk
that the scan enable stage builds magenta, from the port at the south-west
to a top driver in the logic band (G9's is doc/img/scan_en_22.png).

### Closed and open

Closed: the specification, reference model and testbench, the RTL,
constraints for func, shift and capture (scan_en timed
as the tester switches it), synthesis, floorplan, power grid, scan shift and
capture, clock trees, routing with no DRC violation, the ECO rounds and
stages on sign-off's extraction, equivalence, crossings, gate-level
simulation, power and IR drop, and CI through placement, for both grades.

Open:

- At-speed capture on the functional clocks is not timed. Capture is timed
  at SCAN_CLK's 20 MHz with scan_en switching as the tester does.
- The capture test is a zero-delay simulation; sign-off's slack shows the
  timing of the first stages and of scan_en.
- The capture hold stage's repair branch (a delay cell at each failing
  first stage) has not run on a released layout, since no pin failed (worst
  +0.106 ns at ff on R14 before the stage).
- The late-valid test reaches the time-valid net by name from a top of its
  own, so it runs outside sign-off's bench (make skew-test, in CI).
- After a core reset, LOADING reads 1 until the time base has taken the
  cleared TBCTRL, so a TBCTRL write right after a core reset can wait through
  two boundaries of the old prescaler (about 25 us at PRE 255); the bench
  reads LOADING after a core reset only while a load waits.
- The TBCTRL load handshake clears only while core_rst_n and tb_rst_n are
  both low, which power-up must provide (interface note, Resets).
- design.json is an input of synthesis, so a change of the bench list
  redoes both layouts, which come out the same. The 90 MHz grade's flow
  stamp also covers the 79 MHz flow's scripts in flow/, so a change there
  redoes the grade's layout, which comes out the same (G9, 2fd8f8a9..., after
  the trunk change of R14).
- OpenROAD's antenna checker, which sign-off runs, reads an SRAM pin whose
  lowest via lies inside the pin as holding only its own gate; the last ECO
  round buffers such pins on both grades.
- The bench is run at 10.0 to 13.0 ns core periods. A match test with a
  loopback channel is estimated to hold only below about 16 ns.

## How each layout is built

- 79 MHz (R14, `make r14-layout`): the stock flow with the project's hooks
  (flow/), two ECO rounds on sign-off's extraction (`make eco`), the 90 MHz
  grade's last round (antenna readings at SRAM pins, slew on long branches,
  grade90/eco_last.tcl), the capture hold stage (eco/capture_hold.tcl, a
  delay cell at each TBCLK first stage that misses hold in capture) and the
  scan enable stage (eco/scan_en_eco.tcl).
- 90 MHz (G9, `make g22-layout`): the grade's flow (grade90/config.mk,
  grade90/flow), its three ECO rounds (`make grade90-eco`) and the scan
  enable stage.

Each stage is a script on the routed database that moves only new, resized
or moved cells and routes only their nets again. The outline, 2778.4 x
1994.96 um, was sized with the RTL at 45% starting utilization and 1.4:1;
both grades keep it and its pins.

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
| `make eco` | the two ECO rounds on sign-off's extraction (hold in shift, slew, capacitance) and their GDS |
| `make r14-layout` | release 1.4's layout (R14) in build/r14: the flow, its rounds, the last round, the capture hold and scan enable stages, GDS and picture |
| `make bench` | every testbench run on the RTL at 12.658 ns |
| `make skew-test` | the time-base reset run with the time-valid flag 3 ns late (tests/timebase) |
| `make grade90-grt` | the 90 MHz grade's synthesis and layout through global routing in build/grade90 (4 threads) |
| `make grade90-eco` | the grade's layout through routing and its three ECO rounds |
| `make g22-layout` | release 2.2's layout (G9) in build/g22: the grade's layout and the scan enable stage |
| `make grade90-timing`, `make grade90-clock-report` | the grade's timing by path class at global routing in func, shift and capture, and its clock report |
| `make grade90-bench`, `make grade90-skew-test` | every bench run on the grade's RTL at 11.111 and 12.658 ns, and the late-valid run at 11.111 ns |
| `make r14-crossing-margins`, `make g22-crossing-margins` | CORE_CLK and HCLK crossing margins at ss, tt and ff on the final layouts of releases 1.4 and 2.2 (`make grade90-crossing-margins` on the grade's layout before the scan enable stage) |
| `make scan-en-report` | the scan enable tree's parts, slew and SE and SCE slack at ss, tt and ff (SCAN_EN_DEF and SCAN_EN_SDC name the layout and constraints) |
| `make scan-en-pictures` | the two scan enable trees drawn into doc/img |
| `make r14-views`, `make g22-views` | hand-off views of releases 1.4 and 2.2 in build/r14/views and build/g22/views |
| `make signoff` | releases 1.4 and 2.2: for each, the whole sign-off run, then the project's own checks (late-valid run, scan enable report, clock report in three modes, hold, X, scan shift, scan capture, size, equivalence) |
| `make signoff-1.4`, `make signoff-2.2` | the same for one level (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make r14-checks`, `make g22-checks` | the project's own checks alone |
| `make ci` | the CI checks (the test command) |

Layout runs repeat exactly at a fixed thread count, so the Makefile pins it
at 8 (`THREADS`), and at 4 for the 90 MHz grade's flow (`GRADE90_THREADS`).
On this machine (15 cores), synthesis to R14 took about 20 minutes, the
grade's layout to G9 about 30, and a whole sign-off run about 55. A stage is
redone when its inputs' content changes: design.json is among synthesis's
inputs, so a change of the bench list there redoes both layouts.

The test command is `make ci`, which `.ci/run` calls: sign-off of release
1.4's sources, bench, mutants and coverage; the late-valid run; synthesis;
the flow through placement with its legality, supply, floorplan and scan
checks; early sign-off of the placed layout; equivalence of the placed
netlist with the RTL; and for the 90 MHz grade the lockstep comparison of
the two AHB slaves and its rejection of three broken copies, the flow
through placement, early sign-off of the placed layout, the late-valid run,
sign-off of the grade's sources and bench at 11.111 ns, and equivalence of
the placed netlist with the grade's RTL. build/ is the only output folder,
and make rebuilds every result from the committed files.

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

