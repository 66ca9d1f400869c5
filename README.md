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
1.2, and eight SRAMs. Release 2.0 is a 90 MHz grade of the same block, on
the same outline and pins (level detmold_tpu_90, see below). Releases 1.3
and 2.1 time scan_en in capture as the tester switches it and repair its
tree on the released layouts of both grades.

![Routed layout of the 79 MHz grade](doc/img/routed.png)

The picture is the routed layout of releases 1.1 and 1.2 (run R8, an ECO on
R6; release 1.2 keeps it unchanged, and release 1.3 adds 18 buffers):
six SRAMs in two rows in the north half, the two register banks and the
logic in the south band, the clock pins at the south-west corner and the
channel pins on the east edge.

## Status

Release 1.3 is signed off. It times scan_en in capture as the tester
switches it, and repairs the scan enable tree on release 1.2's layout,
whose root net read 4.285 ns of slew at ss once scan_en switches: the
scan enable stage rebuilds that root as a placed trunk (0.983 ns worst in
the tree, run R12). The whole sign-off run with `--record` (R12, commit
a21e65a) gave **SIGNOFF PASS** with 30 checks
passed. `make signoff SIGNOFF_FLAGS=--release` in a clean clone of a400b87,
with build/ empty and the lock folder beside it, rebuilt R6, the 1.1 ECO,
the 1.2 stage and R12 byte for byte and gave release 1.3 **SIGNOFF PASS**
under the release bars with 31 checks passed, and every project check of
1.3 passed (record [runs/release_1_3_2_1.rst](runs/release_1_3_2_1.rst)).
Release 2.1's change to the scan enable stage (54de208) takes a branch that
1.3 does not; after it `make eco13-layout` rebuilt R12 byte for byte, and
1.3's release run was not repeated.

Release 2.1, the same change on the 90 MHz grade's G6, is signed off on
its layout G8. Its goals hold G6's func and shift slack to the picosecond,
which the stage's first form (G7, free routing) missed by up to 6.5 ps as
the router moved 671 other nets; G8's stage holds every other net's wires
through the route and keeps new wire off the tracks beside the nets that
those goals rest on (eco/held_wiring.tcl). The whole sign-off run with
`--record` (S9, commit 54de208) gave **SIGNOFF PASS** with 30 checks
passed, all twelve slack goals met (record
[runs/g8_held_wiring.rst](runs/g8_held_wiring.rst)). In a clean clone,
with build/ empty and the lock folder beside it, `make grade21-layout` on
54de208 rebuilt G6 and G8 byte for byte, and `make signoff-2.1
SIGNOFF_FLAGS=--release` on 8ce800f (S9's record added, no build input
changed) gave release 2.1 **SIGNOFF PASS** under the release bars with 31
checks passed, and every project check of 2.1 passed after it (record
[runs/release_1_3_2_1.rst](runs/release_1_3_2_1.rst)). A first release
run, on 54de208 before S9's figures were committed, failed only its record
check against G7's figures. The
bench reads TBRST back in all 32 channels and catches the grade's mutant
31 (30 of 30).

Release 1.2 is signed off. It times scan capture (scan_mode 1, scan_en 0)
at SCAN_CLK's 20 MHz in a third mode, on release 1.1's layout, which the
capture hold stage leaves unchanged since no endpoint misses hold in
capture (worst +0.057 ns at ff). Its sign-off configuration now starts the
frozen check at release 1.0's layout (R6), the frozen design, and bounds
both ECOs together: one cell added and three nets rerouted, as release 1.1
left them. The whole sign-off run with `--record` (R11, commit c644b5b)
gave **SIGNOFF PASS** with 30 checks passed. `make signoff
SIGNOFF_FLAGS=--release` in a clean checkout of 60ded8f, with build/ empty,
the lock folder beside the clone and the bench of that commit, rebuilt
R6, the 1.1 ECO and the 1.2 stage byte for byte, gave **SIGNOFF PASS** under
the release bars with 31 checks passed (lock and record among them), and
passed every project check, in 67 minutes. In the same checkout, `make
signoff-1.1` and `make signoff-1.0` gave releases 1.1 and 1.0 SIGNOFF PASS
(31 and 30 checks) and passed their project checks, so both keep their
verdicts with that bench. Their function checks with the bench of
release 1.3 are in the 1.3 record.

Release 2.0, the 90 MHz grade (detmold_tpu_90), is signed off. `make
signoff SIGNOFF_FLAGS=--release` in a clean clone of 6629dd0, with build/
empty and the lock folder beside it, rebuilt R6, the 1.1 ECO and the 1.2
stage byte for byte (final DEFs e740234f and f48a8dd4) and gave release 1.2
**SIGNOFF PASS** (31 checks), and rebuilt the grade from synthesis to G6,
byte for byte (final DEF 59289e0a), which gave **SIGNOFF PASS** under the
release bars with 30 checks passed; every project check of both levels
passed, in 111 minutes (the grade's layout was built by `make grade90-eco`
beside release 1.2's sign-off in the same clone). The whole run S5 with
`--record` on the layout before the last ECO round failed two checks, an
antenna reading at one SRAM pin and slew at four pins, which the last round
mends at their causes (record
[runs/release_2_0.rst](runs/release_2_0.rst)). The whole run S6 with
`--record` on G6 in the working tree at c1dcdd5 then gave **SIGNOFF PASS**
with 29 checks passed (record written, not compared), and runs/signoff.csv
holds its figures. Releases 1.1 and 1.0 were
not signed off again in that clone; their layouts are the two 79 MHz DEFs
above, rebuilt byte for byte.

Figures come from those runs (see [runs/runs.rst](runs/runs.rst)); the SRAMs
have a typical view only, so every figure that rests on them (timing at
their pins, power, IR drop) is an estimate. The table is release 1.2's (its
layout is R8's, which release 1.3 changes only in the scan enable tree);
release 1.3's figures are in its section, and the 90 MHz grade's below.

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
placement. For the 90 MHz grade (release 2.0): its RTL change, constraints
for all three modes, its own clock trunk, reset tree, DE read and channel
strip, layout and a three-round ECO stage, sign-off under the release bars,
the project's checks on its final layout, its hand-off views and its part
of CI. For releases 1.3 and 2.1: scan_en timed in capture, the scan enable
trunk on both released layouts with slew under 1 ns at ss, the capture
simulation with scan_en switching, and the bench's TBRST read-back in all 32
channels, which catches the grade's mutant 31 (30 of 30). Releases 1.3
and 2.1 are signed off.

Open:

- At-speed capture on the functional clocks is not timed. Capture is timed
  at SCAN_CLK's 20 MHz only, with scan_en switching from releases 1.3 and
  2.1.
- The capture test is a zero-delay simulation. It shows that the 37
  crossing first stages and the 32 ch_in first stages capture the right
  values with scan_en switched as the tester may, and sign-off's slack
  shows their timing and that of scan_en.
- The capture hold stage's repair branch (a delay cell at each failing
  first stage) has not run on this layout, since no pin failed.
- One control mutant (the slave's write-mask register) survives. It is
  argued equivalent at the ports from a bounded 40-cycle comparison, not a
  full proof (see the release 1.0 record).
- The bench's reset_host_release run passes on the RTL of releases 1.0 and
  1.1, since in a zero-delay simulation the bridge becomes ready on the
  same edge in both. The 1.1 change is shown by sign-off's slack rows and
  by equivalence, not by the bench.
- Release 2.1 meets its twelve slack goals, which hold G6's figures
  rounded down to the picosecond, by 0.17 to 4.3 ps (narrowest: shift hold
  at tt, 0.29317 ns against 0.293, and shift setup at ff, 9.91136 ns
  against 9.911). Such margins lie far
  below any extraction's or library's accuracy: they show that the stage
  left the paths that the goals rest on as G6 has them, nothing more. The
  guarded nets come from G6's timing within 25 ps of the worst; a path
  further from it is not kept from new neighbours, and sign-off's slack is
  what shows that none came near its goal.
- Releases 1.2 and 2.0 keep their scan enable trees, whose root nets read
  4.285 and 3.682 ns of slew at ss once scan_en switches; their capture
  mode holds scan_en at 0, so no check judges it there.
- OpenROAD's antenna checker, which sign-off runs, reads an SRAM pin whose
  lowest via lies inside the pin as holding only its own gate; the grade's
  last ECO round buffers such pins, and the checker's reading is recorded
  in runs/g5_g6_grade_closure.rst.
- The bench is run at 10.0 to 13.0 ns core periods. A match test with a
  loopback channel is estimated to hold only below about 16 ns, and no
  longer period was tried, apart from the slow core clocks that the bench
  sets itself.

## Release 1.3

![Scan enable tree of release 1.3](doc/img/scan_en_13.png)

The picture is R12, release 1.3's layout, with the scan enable tree drawn
over the cells by `make scan-en-pictures` (scripts/scan_en_picture.tcl):
leaves yellow, branches cyan, and the new trunk magenta, from the port at
the south-west to a top driver in the logic band.

- What changed: capture times scan_en from the port as a tester input (10
  ns, minimum 0 ns, on SCAN_CLK; eco/capture_1_3.sdc) in place of its case
  analysis, so sign-off judges the scan enable tree's slew and the setup
  and hold at all 6,734 SE and SCE pins. Measured first on release 1.2's
  layout, the tree's root net (one buf_16 driving 24 branches over 3.8 mm,
  1.74 pF) read 4.285 ns of slew at ss, while its branches and leaves read
  at most 1.06 and 0.80 ns. The scan enable stage (eco/scan_en_eco.tcl,
  eco/scan_en_tree.tcl) rebuilds that root as a placed buf_16 trunk and
  resizes the two branches over 1.0 ns, on R8's routed database with every
  other cell kept. The worst slew in the tree is now 0.983 ns at ss, and
  hold at the SE and SCE pins at ff went from +0.628 to +1.025 ns.
- Bench: reset_tb reads STATUS of all 32 channels back after each TBRST
  clear. The RTL does not change.
- Sign-off: R12, the whole run with `--record`, gave **SIGNOFF PASS** with
  30 checks passed, release 1.2's func and shift slack held at every
  corner, 19 cells added and 138 nets rerouted against R6. The release run
  in a clean clone of a400b87 rebuilt R12 byte for byte and gave **SIGNOFF
  PASS** under the release bars (31 checks, lock and record among them).
- Project checks on R12: scan enable report (PASS), clock report in three
  modes (CORE_CLK 3.69 ns, skew 0.35 ns, HCLK 3.46 ns, TBCLK 2.79 ns at ss),
  hold-fix share 0.31% (scan enable class 0.00), X check, scan shift, capture
  with scan_en switching and its three planted failures, size (36,584
  cells placed) and equivalence with release 1.1's RTL.
- Commits: a21e65a (stage and configuration), a400b87 (record), where the
  release run was made. Record
  [runs/r12_g7_scan_enable.rst](runs/r12_g7_scan_enable.rst). `make
  eco13-views` writes the views with the new capture constraints.

## Release 2.1

![Scan enable tree of release 2.1](doc/img/scan_en_21.png)

The picture is G8, the grade's layout with the scan enable stage, drawn the
same way.

- What changed: the same capture timing of scan_en
  (grade90/constraints/capture_2_1.sdc) and the same trunk on G6, whose
  root net read 3.682 ns at ss. G8 reads 0.972 ns at ss in the tree and
  +1.183 ns of hold at the SE and SCE pins at ff. The bench's new
  read-back catches the grade's mutant 31 (30 of 30 and 20 of 20 control
  in sign-off's function checks).
- Why the stage holds the other nets: G6's slack goals hold to the
  picosecond, and G7, the stage with free routing, missed three of them by
  2 to 6.5 ps, since the router moved 671 other nets, among them the
  ch_oe[10] strip net, and ran a trunk net beside a clock net. Eight ways
  of placing or routing the trunk on G7 did no better (record
  [runs/r12_g7_scan_enable.rst](runs/r12_g7_scan_enable.rst)). In G8's
  stage (eco/held_wiring.tcl, set for the grade only) every other net's
  wire is detached and laid as fixed special wiring of its net, wider by a
  non-default rule's spacing where the net has one; a new cell under the
  metal of a clock net or of a net near G6's worst paths moves a row (two
  cells); the 74 nets whose metal lay over the new cells are routed again
  with the new ones; and the next track beside every wire of the 172 nets
  of G6's paths within 25 ps of the worst (grade90/scan_en_guard_nets.txt,
  from `make grade21-guard-nets`) is obstructed during the route. The
  wires are then attached again unchanged, and violations are counted (0).
  Antennas are cured by bridges, so the stage adds only its 21 buffers.
  Six trials led there (H1 to H6 in
  [runs/g8_held_wiring.rst](runs/g8_held_wiring.rst)).
- Sign-off: S9, `make signoff-2.1` with `--record` on 54de208, gave
  **SIGNOFF PASS** with 30 checks passed: frozen against G6 (21 cells
  added, 98 nets rerouted), goals 17 of 17, setup at ss +0.765 ns (G6
  +0.761), hold at ff +0.0925 ns. The release run in a clean clone gave
  **SIGNOFF PASS** under the release bars (31 checks, lock and record
  among them), with G6 and G8 rebuilt byte for byte.
- Project checks on G8: scan enable report (PASS; 0.972 ns at ss in the tree), clock report in
  func, shift and capture (CORE_CLK 3.277 ns and skew 0.398 ns, HCLK 2.923
  ns, TBCLK 2.789 ns, SCAN_CLK 3.375 ns at ss), hold-fix share 0.31% (scan
  enable class 0.00; the tree's 376 buffers, 3,491 um2, counted apart), X
  check, scan shift through the 16 chains, capture with scan_en switching
  at 69 first stages (and failing with scan_en rising early, falling late
  or a planted D swap: 476, 476 and 16 mismatches), size (37,887 cells
  placed) and equivalence with the grade's RTL, all passed after S9 in the
  same make call.
- Commits: 54de208 (stage, guarded nets, configuration; the figures of G8,
  S9 and the project's checks), 8ce800f (S9's record, where the release run
  was made), and the release record after it. `make grade21-views` writes its views. G7 and its trials stay
  recorded in [runs/r12_g7_scan_enable.rst](runs/r12_g7_scan_enable.rst).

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

## Release 2.0: the 90 MHz grade

![Routed layout of the 90 MHz grade](doc/img/routed_90.png)

Level detmold_tpu_90 is the same block for the microcontroller's 90 MHz
part: CORE_CLK at 11.111 ns, HCLK at 22.222 ns, TBCLK and SCAN_CLK at 50 ns,
the same function cycle for cycle at the ports, the same 32 channels, units,
eight SRAMs, three modes, outline and pin positions. The picture is its final
layout, G6: the six SRAMs in two rows in the north and the two register
banks in the south band, where the 79 MHz grade has them, with the logic
around the banks and the channel pins on the east edge.

Status: signed off. The release run's whole sign-off of G6 gave SIGNOFF
PASS with 30 checks passed under the release bars, and every project check
passed (record [runs/release_2_0.rst](runs/release_2_0.rst)).

Figures come from the runs named in the table (see
[runs/runs.rst](runs/runs.rst) and the record
[runs/g5_g6_grade_closure.rst](runs/g5_g6_grade_closure.rst)): S5 is the
whole sign-off run with `--record` on G5, G6 the final layout (G5 with the
last ECO round, 3 cells changed), checked by sign-off's antenna,
electrical, slack and routing checks (run T2), by the project's own checks,
and by the release run's whole sign-off (Release 2.0, the same figures as
T2 and the same project checks). Every figure that rests on the SRAMs'
typical-only view is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at ss_100C_1v60, 5% OCV, every mode | met | +0.761 ns func (u_bridge.addr_q to u_events.chr_data), +7.46 ns shift, +19.50 ns capture; 63 of 63 slack items | Release 2.0 run and T2 on G6 |
| Hold at ss, tt and ff, every mode | met | worst +0.092 ns (capture at ff, ch_in[20] to its first stage, and func removal at ff); shift +0.158 ns (ff) | Release 2.0 run and T2 on G6 |
| DE read (code store through the multiplexer to the banks' addr1) | half a period, 5.16 ns | +1.737 ns at ss (estimate) | S5 |
| Channel outputs (6.3 ns) after the match compare | met | ch_out +1.115 ns, ch_oe +0.839 ns, compare +1.107 ns | S5 |
| hresetn to hreadyout, func and shift | no path | none: hreadyout from the register ready_q, output setup +9.357 ns | S5 |
| Insertion CORE_CLK / HCLK / TBCLK at ss | 3.8 / 3.8 / 3.0 ns (aim 3.6 for CORE_CLK) | 3.279 / 2.923 / 2.789 ns | G6, own clock report |
| Insertion SCAN_CLK at ss, shift and capture | 3.8 ns | 3.377 ns | G6, own clock report |
| Skew per domain, ss, tt and ff, three modes | 0.7 ns | worst 0.415 ns (SCAN_CLK, ss); CORE_CLK 0.400, HCLK 0.081, TBCLK 0.036 ns | G6, own clock report |
| Clock-pin slew at tt | 150 ps | 132 ps | S5, sign-off clocks |
| Slew, capacitance, fanout | library limits | 28 of 28 items passed; worst slew antload314/A 1.492 ns at ss | Release 2.0 run on G6 |
| Antennas | met | 0 nets break a rule (sign-off's check and the router's) | Release 2.0 run on G6 |
| Hold-fix cells | at most 8% of cell area | 0.31% (cross-domain 0.06, macro pin 0.00, scan shift 0.04, scan capture 0.00, other 0.22) | G6, own hold report |
| CORE_CLK / HCLK crossing hold margin | positive | +0.203 ns (CORE_CLK to HCLK), +0.260 ns (HCLK to CORE_CLK) at ff | G6, own crossing margins |
| Static IR drop, SRAMs at 8 mW | at most 3% per rail | 0.252% VDD, 0.244% VSS (estimate) | S5, sign-off ir |
| Power, workload run | recorded | 124.9 mW at tt (estimate) | S5, sign-off power |
| Throughput (FIGURE issue_per_kcycle) at 11.111 ns | 1000 | 1000 | bench, workload run (S5 and `make grade90-bench`) |
| Pin latency (FIGURE pin_latency_cycles) at 11.111 ns | at most 11 cycles | 10 | bench, latency run (S5 and `make grade90-bench`) |
| Locked bench at 11.111 and 12.658 ns | every run passes | 12 of 12 runs at each period | `make grade90-bench`, S5 bench 18 of 18 |
| Size, outline | same outline; 45%, 1.4:1 | 31,027 synthesized, 37,866 placed; 45.2%, 1.399:1, 2778.4 x 1994.96 um | S5, G6 own size report |
| Scan | 16 chains of at most 450 flops | 16 chains of 77 to 431 flops, each shifted end to end; capture at 69 first stages | G6, own scan shift and capture |
| Coverage, mutants | 90%; bars of the limits | 99.8% lines, 97.0% branches; 29 of 30 and 20 of 20 (the bench of release 2.1 catches the survivor: 30 of 30) | S5, sign-off |
| Equivalence | proved | placed netlist (CI) and final netlist of G6 equivalent to the grade's RTL | equivalence checker (tools/), `make grade90-checks` |

What changed against release 1.2, each at its cause (the review rows SG-1 to
SG-5 in [doc/design_review.rst](doc/design_review.rst), measured on the
trial T1):

- RTL (grade90/rtl): hreadyout comes from ready_q, an HCLK register that
  hresetn sets, ORed with the assertion of hresetn, so no path runs from a
  bus input to a bus output (T1: -1.603 ns in func). A lockstep comparison
  with release 1.1's slave shows the same port values cycle by cycle.
- Constraints (grade90/constraints): readable func, shift and capture SDCs at
  the grade's periods, with the bounds of 11.1 ns and one false path, from
  hresetn to hreadyout through the gate, with its reason.
- Layout (grade90/config.mk, grade90/flow): a new implementation from
  synthesis in the 79 MHz floorplan, with a placed CORE_CLK trunk and SRAM
  clock branches (insertion from 3.92 to 3.28 ns at ss), a designed core
  reset tree (7 levels, 3.3 ns), a placed and sized DE read chain, and the
  channel strip to the east pins as a designed route.
- ECO stage (grade90/eco_round.tcl, grade90/eco_last.tcl): a func round
  (slew, setup, hold), a shift round (hold) and a last round for what
  sign-off reads on the final layout: SRAM pins that OpenROAD's antenna
  checker reads over the ratio, and long branches over 1.5 ns of slew. make
  rejects the final DEF if that checker finds a violation.

Commits: the layout and figures come from 75e608f (G6; S5 at 33550ae, the
same sources but the last round), and the release run from 6629dd0, whose
build files are 75e608f's.
`make grade90-views` writes the hand-off views in build/grade90/views (GDS,
LEF, Liberty at ss, tt and ff, netlists, SPEF at max and min, and the func,
shift and capture SDCs; on G6 its own check read 13 files of 13, and the
models' slack lies within 0.08 ns of the block's), and the integration
notes have a section for the grade
([doc/integration.rst](doc/integration.rst)).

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
| `make grade90-grt` | the 90 MHz grade's sources, synthesis and layout through global routing in build/grade90 (4 threads) |
| `make grade90-eco` | the grade's layout through routing, its three ECO rounds, GDS, final DEF and picture |
| `make grade90-timing`, `make grade90-clock-report` | the grade's timing by path class at global routing in func, shift and capture, and its clock report |
| `make grade90-bench` | every run of the locked bench on the grade's RTL at 11.111 and 12.658 ns |
| `make grade90-checks`, `make grade90-crossing-margins` | the project's checks on the grade's final layout, and its CORE_CLK and HCLK crossing margins at ss, tt and ff |
| `make grade90-views` | hand-off views of the grade in build/grade90/views |
| `make grade90-early`, `make grade90-ci` | early sign-off of the grade's placed DEF; the grade's CI part |
| `make ci` | the CI checks (the test command) |
| `make eco13-layout`, `make grade21-layout` | release 1.2's layout and the scan enable stage on it (release 1.3), and G6 and the same stage on it (release 2.1) |
| `make grade21-guard-nets` | the nets that release 2.1's stage guards, found again from G6 at ss, tt and ff and compared with grade90/scan_en_guard_nets.txt (`GUARD_UPDATE=1` writes it) |
| `make scan-en-report` | the scan enable tree's parts, slew and SE and SCE slack at ss, tt and ff on release 1.3's layout (SCAN_EN_DEF and SCAN_EN_SDC name another) |
| `make eco13-views`, `make grade21-views` | hand-off views of releases 1.3 and 2.1 in build/eco13/views and build/grade21/views |
| `make signoff` | releases 1.3 and 2.1: for each, the whole sign-off run, then the project's own checks (scan enable report, clock report in three modes, hold, X, scan shift, scan capture, size, equivalence) |
| `make signoff-1.3`, `make signoff-2.1` | the same for one level |
| `make signoff-1.2`, `make signoff-90` | the same for releases 1.2 and 2.0 (release 1.2 also checks its unchanged layout) |
| `make signoff-1.1`, `make signoff-1.0` | the same for release 1.1 and release 1.0 |

Layout runs repeat exactly at a fixed thread count, so the Makefile pins it
at 8 (`THREADS`), and at 4 for the 90 MHz grade's flow (`GRADE90_THREADS`).
Two builds of R6's scripts from synthesis wrote the same final DEF, byte for
byte, and G4 and G5 (the grade's layout built twice from the same scripts on
two machines) read the same slack at every step. From synthesis to the
ECO'd GDS takes about 8 minutes at 79 MHz, the release 1.1 ECO on it about 2
more, the release 1.2 stage about 2 more, and a whole sign-off run about 45.
The 90 MHz grade takes about 8 minutes from synthesis to its routed
database on 4 threads and 27 more for its three ECO rounds and the GDS (G6),
and its whole sign-off run 57 minutes (S5, most of it in the DRC deck). `make ci` on a clean clone took 12 min
8 s (728 s, `.ci/run` at c1dcdd5, empty HOME, beside a whole sign-off run of
the grade), and 16 min at 33550ae beside the grade's layout run.

The test command is `make ci`, which `.ci/run` calls: sign-off of the
release 1.3 configuration's sources, bench, mutants and coverage;
synthesis; the flow through placement with its legality, supply, floorplan
and scan checks; early sign-off of the placed layout; equivalence of the
placed netlist with the RTL; and for the 90 MHz grade the lockstep
comparison of the two AHB slaves and its rejection of three broken copies,
the flow through placement, early sign-off of the placed layout,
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
