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

The picture is R13, the routed layout of release 1.4: six SRAMs in two rows
in the north half, the two register banks and the logic in the south band,
the clock pins at the south-west corner and the channel pins on the east
edge.

## Status

Releases 1.4 (79 MHz) and 2.2 (90 MHz) are the current releases. They
repair five faults of the released RTL, at the ports:

- A core_rst_n pulse between two HCLK edges reset the core but not the AHB
  slave's view of it, and a waiting core-range transfer could end OKAY with
  its write lost or a read of 0. The slave now sees the reset through a flag
  that the port clears at once, ahead of its HCLK synchronizer, and such a
  transfer ends with ERROR.
- A core reset after an even number of TBCTRL loads left the time base
  running, and one during a load changed the words that TBCLK was taking.
  The load handshake now survives a core reset, which instead loads the
  cleared TBCTRL through it; the time base stops within PRE + 4 TBCLK cycles
  and two core cycles.
- At a time-base reset nothing ordered the counter's clear after the core
  had seen time-valid fall, so armed matches could fire on time 0. The
  counter and the Gray register now clear only once the core's view of
  valid, returned to TBCLK, is low.
- A host PRAM read waited for as long as threads stored its word in
  consecutive cycles (591 HCLK cycles seen). It now takes the stored word
  and completes one cycle later.
- Release 1.0's bridge followed the hresetn port and kept set requests
  raised while the slave was in reset. Release 1.1's repair is now part of
  the sources of every configuration.

Both grades are laid out again from synthesis on the frozen outline (R13 and
G9), with the stages of releases 1.3 and 2.1 where they are still needed.
Releases 1.0 to 1.3 and 2.0 to 2.1 carry these faults and are superseded;
their patches, ECO scripts, make files and sign-off configurations
(eco/*.patch, eco/eco.mk, eco/eco12.mk, eco/scan_en.mk,
eco/reset_release.tcl, eco/held_wiring.tcl, grade90/scan_en_guard_nets.txt,
signoff/detmold_tpu.toml and the _1_1, _1_2, _1_3, _90 and _90_2_1
configurations) stay in the tree outside the build and CI, and run at
commit ac81713. The record of the faults, tests and runs is
[runs/release_1_4_2_2.rst](runs/release_1_4_2_2.rst).

Both are signed off: the whole sign-off runs with `--record`, S10 on R13
(release 1.4) and S11 on G9 (release 2.2), each gave **SIGNOFF PASS** with 29
checks passed (frozen, rebuilt, levels, faults and record not applicable,
since these are new layouts and their first records). The project's own
checks (the late-valid run, scan enable report, clock report in three modes,
hold-fix share, X check, scan shift, scan capture with its three planted
failures, size and equivalence with the RTL) passed on G9, and on R13 all
but one: the clock report reads SCAN_CLK's insertion in shift and capture at
3.845 ns at ss against the plan's 3.8 ns. The
figures and the commands are in [runs/release_1_4_2_2.rst](runs/release_1_4_2_2.rst).
No release run (`SIGNOFF_FLAGS=--release` in a clean clone with build/
empty) has been made of either release; the figures come from the working
tree at 3e0648b, whose build files are those of R13 and G9.

Figures come from the runs named in the tables (see
[runs/runs.rst](runs/runs.rst)); the SRAMs have a typical view only, so every
figure that rests on them (timing at their pins, power, IR drop) is an
estimate.

### Release 1.4, 79 MHz (level detmold_tpu)

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at ss_100C_1v60, 5% OCV, every mode | met | +0.687 ns func, +0.705 ns shift, +19.597 ns capture (63 of 63 slack items) | S10 |
| Hold at ss, tt and ff, every mode | met | worst +0.053 ns (capture, ff); func +0.102 ns, shift +0.146 ns at ff | S10 |
| Insertion delay CORE_CLK / HCLK / TBCLK at ss | 3.8 / 3.8 / 3.0 ns | 3.774 / 3.212 / 2.805 ns | R13, own clock report |
| Insertion SCAN_CLK at ss, shift and capture | 3.8 ns (the plan's) | **3.845 ns, missed by 45 ps** (open, see below) | R13, own clock report |
| Skew per domain | 0.7 ns | 0.46 / 0.08 / 0.02 ns at ss in func | R13, own clock report |
| Clock-pin slew at tt | 150 ps | 136 ps | S10, sign-off clocks |
| Scan enable tree | slew under 1.5 ns at ss | 0.793 ns in the tree, 0.792 ns at the 6,773 SE and SCE pins; hold +1.186 ns at ff | R13, own scan enable report |
| Hold-fix cells | at most 8% of cell area | 0.22% (cross-domain 0.07, macro pin 0.00, scan shift 0.02, scan capture 0.00, other 0.13) | R13, own hold report |
| Static IR drop, SRAMs at 8 mW | at most 3% per rail | 0.24%, 4.3 mV (estimate) | S10, sign-off ir |
| Power, workload run | recorded | 117.5 mW, 96.4 mW of it the SRAMs at 8 mW each (estimate) | S10, sign-off power |
| Throughput (FIGURE issue_per_kcycle) | 1000 | 1000 | S10, bench |
| Pin latency (FIGURE pin_latency_cycles) | at most 11 cycles | 10 | S10, bench |
| Size | about 37,000 cells as placed; synthesized at most 55,500 | 28,912 synthesized, 36,377 placed | S10, sign-off size |
| Outline | 45%, 1.4:1, die at most 5.6 mm2 | 2778.4 x 1994.96 um (5.54 mm2), frozen with the RTL | S10 |
| Scan | 16 chains of at most 450 flops | 16 chains of 77 to 434 flops, each shifted end to end; capture at 69 first stages | R13, own scan shift and capture |
| Coverage, mutants | 90%; bars of the limits | 99.8% lines, 97.0% branches; 93.3% of 30 and 95% of 20 control mutants caught | S10, sign-off |
| Equivalence | proved | final netlist of R13 equivalent to the RTL | R13, equivalence checker (tools/) |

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

The scan enable tree of R13 drawn over the cells by `make scan-en-pictures`
(scripts/scan_en_picture.tcl): leaves yellow, branches cyan, and the trunk
that the scan enable stage builds magenta, from the port at the south-west
to a top driver in the logic band (G9's is doc/img/scan_en_22.png).

### Closed and open

Closed: the specification, reference model and testbench, the RTL with the
five repairs above, constraints for func, shift and capture (scan_en timed
as the tester switches it), synthesis, floorplan, power grid, scan shift and
capture, clock trees, routing with no DRC violation, the ECO rounds and
stages on sign-off's extraction, equivalence, crossings, gate-level
simulation, power and IR drop, and CI through placement, for both grades.

Open:

- Release 1.4's SCAN_CLK insertion at ss in shift and capture is 3.845 ns
  against the plan's 3.8 ns (the requirements bound CORE_CLK, HCLK and TBCLK
  only, and those are met; sign-off does not judge it, so it has no row in
  signoff/pending). scan_clk enters at the CORE_CLK multiplexer's scan
  input and sees the CORE_CLK tree, whose latest sink is at 3.774 ns in
  func. Two changes of the SRAM clock branches (run R13e and R13) took
  CORE_CLK from 3.898 to 3.774 ns; SCAN_CLK was not measured on the layouts
  before R13, and no attempt aimed at it yet.
- No release run of 1.4 or 2.2 has been made: neither layout has yet been
  rebuilt from an empty build/ in a clean clone and signed off under the
  release bars.
- At-speed capture on the functional clocks is not timed. Capture is timed
  at SCAN_CLK's 20 MHz with scan_en switching as the tester does.
- The capture test is a zero-delay simulation; sign-off's slack shows the
  timing of the first stages and of scan_en.
- The capture hold stage's repair branch (a delay cell at each failing
  first stage) has not run on a released layout, since no pin failed (worst
  +0.125 ns at ff on R13 before the stage).
- The late-valid test reaches the time-valid net by name from a top of its
  own, so it runs outside sign-off's bench (make skew-test, in CI).
- After a core reset, LOADING reads 1 until the time base has taken the
  cleared TBCTRL, so a TBCTRL write right after a core reset can wait through
  two boundaries of the old prescaler (about 25 us at PRE 255); the bench
  reads LOADING after a core reset only while a load waits.
- The TBCTRL load handshake clears only while core_rst_n and tb_rst_n are
  both low, which power-up must provide (interface note, Resets).
- design.json is an input of synthesis, so a change of the bench list
  redoes both layouts, which come out the same.
- OpenROAD's antenna checker, which sign-off runs, reads an SRAM pin whose
  lowest via lies inside the pin as holding only its own gate; the last ECO
  round buffers such pins on both grades.
- The bench is run at 10.0 to 13.0 ns core periods. A match test with a
  loopback channel is estimated to hold only below about 16 ns.

## How each layout is built

- 79 MHz (R13, `make r14-layout`): the stock flow with the project's hooks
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
| `make r14-layout` | release 1.4's layout (R13) in build/r14: the flow, its rounds, the last round, the capture hold and scan enable stages, GDS and picture |
| `make bench` | every testbench run on the RTL at 12.658 ns |
| `make skew-test` | the time-base reset run with the time-valid flag 3 ns late (tests/timebase) |
| `make grade90-grt` | the 90 MHz grade's synthesis and layout through global routing in build/grade90 (4 threads) |
| `make grade90-eco` | the grade's layout through routing and its three ECO rounds |
| `make g22-layout` | release 2.2's layout (G9) in build/g22: the grade's layout and the scan enable stage |
| `make grade90-timing`, `make grade90-clock-report` | the grade's timing by path class at global routing in func, shift and capture, and its clock report |
| `make grade90-bench`, `make grade90-skew-test` | every bench run on the grade's RTL at 11.111 and 12.658 ns, and the late-valid run at 11.111 ns |
| `make grade90-crossing-margins` | the grade's CORE_CLK and HCLK crossing margins at ss, tt and ff |
| `make scan-en-report` | the scan enable tree's parts, slew and SE and SCE slack at ss, tt and ff (SCAN_EN_DEF and SCAN_EN_SDC name the layout and constraints) |
| `make scan-en-pictures` | the two scan enable trees drawn into doc/img |
| `make r14-views`, `make g22-views` | hand-off views of releases 1.4 and 2.2 in build/r14/views and build/g22/views |
| `make signoff` | releases 1.4 and 2.2: for each, the whole sign-off run, then the project's own checks (late-valid run, scan enable report, clock report in three modes, hold, X, scan shift, scan capture, size, equivalence) |
| `make signoff-1.4`, `make signoff-2.2` | the same for one level (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make r14-checks`, `make g22-checks` | the project's own checks alone |
| `make ci` | the CI checks (the test command) |

Layout runs repeat exactly at a fixed thread count, so the Makefile pins it
at 8 (`THREADS`), and at 4 for the 90 MHz grade's flow (`GRADE90_THREADS`).
On this machine (15 cores), synthesis to R13 took about 20 minutes, the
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

