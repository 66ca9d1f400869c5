Runs
====

Every run that decided something, in order. Timing is at ss_100C_1v60 with
5% OCV and the specification's uncertainty; hold is at ff_n40C_1v95. Area is
standard-cell area without fill and taps. The commit is that of the RTL; the
flow scripts of runs up to R5 are those of d7f2d65, and later runs name
their own. The SRAMs have a typical
view only,
so every figure that rests on them is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow (tracks)
     - DRC
     - Area (um2)
     - Record
   * - P1
     - 382292e
     - placement, repair
     - -2.71
     - -70.3
     - not run
     - not run
     - not run
     - 325,019 (synthesis)
     - `P1: first placement <p1_first_placement.rst>`_
   * - P2
     - 478b231
     - placement, repair
     - +0.97
     - 0
     - not run
     - 3,049 (global route probe)
     - not run
     - 332,229 (synthesis)
     - `P2: placement after pipelining <p2_pipelined_paths.rst>`_
   * - C1
     - 382292e
     - clock tree, global route
     - -1.52 (global route)
     - -38.2
     - +0.01
     - 55,297
     - not run
     - not recorded
     - `C1: first clock trees <c1_first_trees.rst>`_
   * - P3
     - 252197a
     - placement, repair
     - +0.98
     - 0
     - not run
     - not run
     - not run
     - 319,126 (synthesis)
     - `P3: placement without the design-wide slew limit <p3_slew_limit.rst>`_
   * - R1
     - c964748
     - routed, whole sign-off
     - +1.237
     - 0
     - +0.094 func, -1.024 shift
     - 45 (all with free tracks)
     - 0
     - 566,451
     - `R1: first routed layout and whole sign-off <r1_first_signoff.rst>`_
   * - R2
     - a553390
     - ECO, sign-off to LVS
     - +1.15 (flow)
     - 0
     - passed, both modes
     - over the adjusted capacity only, all with free tracks
     - 0
     - 424,153
     - `R2 and R3: hand-placed trunk, shift-mode ECO <r2_r3_trees_and_eco.rst>`_
   * - R3
     - 242e651
     - ECO, whole sign-off
     - +0.725
     - 0
     - +0.079 func, +0.142 shift
     - 55 over the adjusted capacity, all with free tracks
     - 0
     - 424,451
     - `R2 and R3: hand-placed trunk, shift-mode ECO <r2_r3_trees_and_eco.rst>`_
   * - R5
     - 242e651, tree slew 0.18 ns
     - ECO, clock report
     - not run
     - not run
     - not run
     - not recorded
     - not run
     - not recorded
     - `R2 and R3: hand-placed trunk, shift-mode ECO <r2_r3_trees_and_eco.rst>`_
   * - R6
     - 242e651, scripts 894f144
     - ECO, whole sign-off: SIGNOFF PASS
     - +0.423
     - 0
     - +0.073 func, +0.147 shift
     - not recorded
     - 0
     - 424,156
     - `R6: shorter clock trees and an ECO on sign-off's parasitics <r6_closure.rst>`_
   * - R7
     - 242e651, scripts 073c903
     - ECO, sign-off of constraints, slack and clocks: not kept
     - not recorded
     - not recorded
     - passed, both modes
     - not recorded
     - not run
     - 436,895
     - `R6: shorter clock trees and an ECO on sign-off's parasitics <r6_closure.rst>`_
   * - Release 1.0
     - 242e651, scripts 894f144, bench 6e9a9bc
     - R6's layout rebuilt, release run: SIGNOFF PASS
     - +0.423
     - 0
     - +0.073 func, +0.147 shift
     - not recorded
     - 0
     - 424,156
     - `Release 1.0 <release_1_0.rst>`_
   * - R8
     - 242e651 with eco/ of 386f9c8
     - ECO on R6 (release 1.1), whole sign-off: SIGNOFF PASS
     - +0.423
     - 0
     - +0.073 func, +0.147 shift
     - not recorded
     - 0
     - 424,164
     - `Release 1.1: the AHB reset's release timed at the slave <release_1_1.rst>`_
   * - Release 1.1
     - 242e651 with eco/ of 386f9c8, at 4c81dbe
     - R8's layout, release run: SIGNOFF PASS
     - +0.423
     - 0
     - +0.073 func, +0.147 shift
     - not recorded
     - 0
     - 424,164
     - `Release 1.1: the AHB reset's release timed at the slave <release_1_1.rst>`_
   * - R9
     - 242e651 with eco/ of 21d54ab
     - R8's layout, sign-off timing and crossings with the 1.2 constraints
     - +0.423
     - 0
     - +0.073 func, +0.147 shift, +0.057 capture
     - not recorded
     - not run
     - 424,164
     - `Release 1.2: scan capture timed <release_1_2.rst>`_
   * - R10
     - 242e651 with eco/ of 21d54ab, at 21d54ab
     - capture hold stage on R8 (release 1.2, no cell added), whole sign-off: SIGNOFF FAIL, frozen and goals could not run (pending, tool)
     - +0.423
     - 0
     - +0.073 func, +0.147 shift, +0.057 capture
     - not recorded
     - 0
     - 424,164
     - `Release 1.2: scan capture timed <release_1_2.rst>`_
   * - Release 1.2 rebuild
     - 242e651 with eco/ of 21d54ab, at 0df7dca
     - make signoff from a clean checkout: R6, the 1.1 ECO and the 1.2 stage rebuilt, SIGNOFF OPEN (frozen and cells_added, pending, tool)
     - +0.423
     - 0
     - +0.073 func, +0.147 shift, +0.057 capture
     - not recorded
     - 0
     - 424,164
     - `Release 1.2: scan capture timed <release_1_2.rst>`_
   * - Release 1.2
     - 242e651 with eco/ of 21d54ab, at 6b5fc85
     - R10's layout, release run: SIGNOFF FAIL, frozen and cells_added open (tool)
     - +0.423
     - 0
     - +0.073 func, +0.147 shift, +0.057 capture
     - not recorded
     - 0
     - 424,164
     - `Release 1.2: scan capture timed <release_1_2.rst>`_

   * - R11
     - 242e651 with eco/ of 21d54ab, at c644b5b
     - R10's layout, whole sign-off with the frozen check started at R6: SIGNOFF PASS
     - +0.423
     - 0
     - +0.073 func, +0.147 shift, +0.057 capture
     - not recorded
     - 0
     - 424,164
     - `Release 1.2: scan capture timed <release_1_2.rst>`_
   * - T1
     - 242e651 with eco/ of 386f9c8, 90 MHz constraints
     - 90 MHz trial: synthesis, placement, clock tree, global route
     - -1.603 (hresetn to hreadyout, global route)
     - -1.60
     - +0.36 at ss only
     - 92
     - not run
     - 368,674 (scan-inserted netlist)
     - `T1: first trial of the 90 MHz grade <t1_trial_90.rst>`_
   * - B1
     - 242e651 with eco/ of 386f9c8
     - testbench at both grades' clocks (10.0 to 13.0 ns), no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `B1: the testbench at the clocks of both grades <b1_bench_grade_clocks.rst>`_
   * - Release 1.2
     - 242e651 with eco/ of 21d54ab, at 60ded8f
     - make signoff under the release bars from a clean checkout: R6, the 1.1 ECO and the 1.2 stage rebuilt byte for byte, SIGNOFF PASS, every project check passed
     - +0.423
     - 0
     - +0.073 func, +0.147 shift, +0.057 capture
     - not recorded
     - 0
     - 424,164
     - `Release 1.2: scan capture timed <release_1_2.rst>`_
   * - Releases 1.1 and 1.0
     - 242e651 with eco/ of 386f9c8, and 242e651, at 60ded8f
     - make signoff-1.1 and make signoff-1.0 in the same clean checkout, with the new bench: SIGNOFF PASS each, every project check passed
     - +0.423
     - 0
     - +0.073 func, +0.147 shift
     - not recorded
     - 0
     - 424,164 and 424,156
     - `Release 1.2: scan capture timed <release_1_2.rst>`_
   * - G1, S1
     - 10eb1a0 (90 MHz grade)
     - grade layout through the ECO stage with the 79 MHz hooks; whole sign-off run S1: bench, coverage, mutants, gatesim and antenna failed
     - +0.179
     - 0
     - +0.057 (capture)
     - not recorded
     - not recorded
     - not recorded
     - `G1 and G2: the 90 MHz grade's first routed layouts <g1_g2_grade_first_layouts.rst>`_
   * - G2
     - 1b83dbe (90 MHz grade)
     - routed, hreadyout from ready_q ORed with hresetn; ECO routing did not converge, stopped
     - -0.087
     - not recorded
     - not recorded
     - not recorded
     - not converged
     - not recorded
     - `G1 and G2: the 90 MHz grade's first routed layouts <g1_g2_grade_first_layouts.rst>`_
   * - G4
     - f3b5cda (90 MHz grade)
     - the grade's own clock, reset, DE read and strip hooks, through the ECO stage; its sign-off run was cut off with the machine
     - +0.616 (ECO round's own reading)
     - 0
     - +0.092 (ECO round)
     - 773 over adjusted capacity, 0 short of tracks
     - 0
     - not recorded
     - `G5, S5 and G6: the 90 MHz grade closed <g5_g6_grade_closure.rst>`_
   * - G5, S5
     - 33550ae (90 MHz grade)
     - G4 rebuilt from the committed files; whole sign-off run S5 with --record: antenna (1 net) and slew (4 pins) failed, 27 checks passed
     - +0.762
     - 0
     - +0.092 (capture)
     - 773 over adjusted capacity, 0 short of tracks
     - 0
     - 448,101
     - `G5, S5 and G6: the 90 MHz grade closed <g5_g6_grade_closure.rst>`_
   * - G6, T2
     - 75e608f (90 MHz grade)
     - G5 with the last ECO round (3 cells changed, 6 nets rerouted); sign-off antenna, electrical, slack and routing passed; project checks passed
     - +0.761
     - 0
     - +0.092 (capture)
     - 773 over adjusted capacity, 0 short of tracks
     - 0
     - 448,132
     - `G5, S5 and G6: the 90 MHz grade closed <g5_g6_grade_closure.rst>`_
   * - Release 2.0
     - 6629dd0, clean clone
     - make signoff under the release bars: R6, the 1.1 ECO and the 1.2 stage rebuilt byte for byte, SIGNOFF PASS; the grade rebuilt from synthesis byte for byte G6, SIGNOFF PASS (30 checks); every project check passed
     - +0.761 (grade), +0.423 (1.2)
     - 0
     - +0.092 (grade, capture), +0.057 (1.2, capture)
     - 773 over adjusted capacity, 0 short of tracks (grade)
     - 0
     - 448,130 (grade)
     - `Release 2.0: the release run of both levels <release_2_0.rst>`_
   * - S6
     - c1dcdd5 (90 MHz grade)
     - whole sign-off run with --record on G6: SIGNOFF PASS, 29 checks passed; figures recorded
     - +0.761
     - 0
     - +0.092 (capture)
     - 773 over adjusted capacity, 0 short of tracks
     - 0
     - 448,130
     - `Release 2.0: the release run of both levels <release_2_0.rst>`_
   * - R12
     - a21e65a
     - scan enable stage on R8 (release 1.3, 18 buffers, 2 resized), whole sign-off with --record: SIGNOFF PASS, 30 checks; tree slew 4.285 to 0.983 ns at ss
     - +0.428
     - 0
     - +0.073 func, +0.147 shift, +0.058 capture
     - not recorded (55 first-pass violations, 138 nets rerouted)
     - 0
     - 424,685
     - `R12 and G7: the scan enable tree timed and repaired <r12_g7_scan_enable.rst>`_
   * - G7, S7
     - a21e65a with the 2.1 configuration before 1f438b0 (bounds on cells and nets not yet set, branch exception by wildcard)
     - scan enable stage on G6 (release 2.1, 21 buffers, 2 resized), whole sign-off with --record: SIGNOFF FAIL, goals (three slack goals missed by 2.1 to 6.5 ps), 29 checks passed; tree slew 3.682 to 0.972 ns at ss
     - +0.762
     - 0
     - +0.093 func, +0.157 shift, +0.092 capture
     - not recorded (588 first-pass violations, 695 nets rerouted)
     - 0
     - 448,738
     - `R12 and G7: the scan enable tree timed and repaired <r12_g7_scan_enable.rst>`_
   * - G7 trials
     - not committed (90 MHz grade)
     - the stage on G6 with its trunk on the old root wire, and with other nets held as fixed wiring in three ways; sign-off slack and goals only: each worse than G7
     - +0.750 to +0.772
     - 0
     - +0.091 to +0.093 (ff)
     - not recorded
     - not run
     - not recorded
     - `R12 and G7: the scan enable tree timed and repaired <r12_g7_scan_enable.rst>`_
   * - Release 1.3, release 2.1 run
     - a400b87, clean clone
     - make signoff under the release bars: R6, R8, R12, G6 and G7 rebuilt byte for byte; release 1.3 SIGNOFF PASS (31 checks) and every project check passed; release 2.1 SIGNOFF FAIL (frozen, an exception name corrected in ad7e19c, and the three pending goals), 29 checks passed
     - +0.428 (1.3), +0.762 (2.1)
     - 0
     - +0.058 (1.3, capture), +0.092 (2.1, capture)
     - not recorded
     - 0
     - 424,685 (1.3), 448,738 (2.1)
     - `Releases 1.3 and 2.1: the release run <release_1_3_2_1.rst>`_
   * - G6 and G7 paths, G7 trials 5 to 7
     - bf2583f (trial scripts not committed)
     - sign-off's slack and goals checks alone on G6 and G7, whose paths show the two causes of the three misses; then three trials on G7: scan_en_trunk_buf_0_3 moved off the ch_oe[10] strip net's track, its nets and the strip net routed again (func setup met its goals, five others missed, shift setup at ss -24.7 ps); two trunk nets routed again with obstructions beside the clock and strip nets on met2 and met3 (shift hold tt 0.2928 ns, four goals missed) and on met1 to met4 (seven missed)
     - +0.761 (G6), +0.759 to +0.762 (G7, trials)
     - 0
     - +0.092 (ff)
     - not recorded
     - not run
     - not recorded
     - `R12 and G7: the scan enable tree timed and repaired <r12_g7_scan_enable.rst>`_
   * - S8
     - bf2583f, new machine, build/ empty
     - G6, G7 and R12 rebuilt byte for byte; make signoff-2.1 (whole run, no --record): SIGNOFF OPEN, 30 checks passed, open only the three pending goals; the grade's project checks on G7 passed
     - +0.762
     - 0
     - +0.092 (capture)
     - not recorded
     - 0
     - 448,738
     - `Releases 1.3 and 2.1: the release run <release_1_3_2_1.rst>`_
   * - G8 trials H1 to H6
     - 32bdb2d (trial scripts not committed)
     - the scan enable stage on G6 with every other net's wires held as special wiring; obstructions in their place stalled the router's pin access (over 30 min, stopped); H1 left 12 pins shut in; H2 and H3 (nets over new cells routed again, cells off guarded metal) missed seven goals, shift setup ss -7.1 ps; H4 (two lanes, cut back) missed four, the clock trunk 18 fF heavier once its non-default spacing was lost; H5 did not route clean; H6 (one lane, non-default spacing kept) met all twelve slack goals in sign-off's slack and goals checks
     - +0.760 to +0.769
     - 0
     - +0.092 (ff)
     - not recorded
     - 0 (H6)
     - not recorded
     - `G8: the scan enable stage with every other net's wires held <g8_held_wiring.rst>`_
   * - S9
     - 54de208
     - make signoff-2.1 with --record on G8 (make grade21-layout, H6's stage in eco/held_wiring.tcl): SIGNOFF PASS, 30 checks passed, goals 17 of 17; 21 cells added and 98 nets rerouted against G6
     - +0.765
     - 0
     - +0.0925 (func, ff)
     - not recorded
     - 0
     - 448,735
     - `G8: the scan enable stage with every other net's wires held <g8_held_wiring.rst>`_
   * - Release 2.1 release run on G8
     - clean clone: layouts from 54de208 with build/ empty, sign-off on 8ce800f
     - make grade21-layout rebuilt G6 and G8 byte for byte; make signoff-2.1 under the release bars: first on 54de208, SIGNOFF FAIL on record alone (G7's figures still recorded), then on 8ce800f SIGNOFF PASS with 31 checks passed, followed by the grade's project checks
     - +0.765
     - 0
     - +0.0925 (func, ff)
     - not recorded
     - 0
     - 448,735
     - `Releases 1.3 and 2.1: the release run <release_1_3_2_1.rst>`_
   * - R13a to R13e
     - 782cf56 to e93490f
     - release 1.4's layout on the repaired RTL, in five forms: an outline sized from the netlist (2781.16 um), two SRAM pins over the antenna ratio and two load cells over 1.5 ns of slew, the last round's two stops and its load gate put back, then the frozen outline with CORE_CLK at 3.898 and 3.810 ns at ss
     - +0.687 to +0.705
     - 0
     - +0.05 (capture, ff)
     - 0
     - 0
     - not recorded
     - `Releases 1.4 and 2.2 <release_1_4_2_2.rst>`_
   * - R13
     - 3e0648b
     - release 1.4's layout: flow, two rounds, last round, capture hold and scan enable stages; a late SRAM branch fed from the trunk (CORE_CLK 3.774 ns, SCAN_CLK 3.845 ns at ss)
     - +0.687
     - 0
     - +0.053 (capture, ff)
     - 0
     - 0
     - not recorded
     - `Releases 1.4 and 2.2 <release_1_4_2_2.rst>`_
   * - G9
     - 01bd31c
     - release 2.2's layout: the grade's flow, three rounds and the scan enable stage
     - +0.963
     - 0
     - +0.036 (capture, ff)
     - 0
     - 0
     - 458,323
     - `Releases 1.4 and 2.2 <release_1_4_2_2.rst>`_
   * - S10
     - 3e0648b
     - signoff run detmold_tpu_1_4 --record on R13: SIGNOFF PASS, 29 checks passed; project checks all passed but SCAN_CLK insertion (3.845 ns); superseded by S12
     - +0.687
     - 0
     - +0.053 (capture, ff)
     - not recorded
     - 0
     - not recorded
     - `Releases 1.4 and 2.2 <release_1_4_2_2.rst>`_
   * - S11
     - e93490f (layout of 01bd31c)
     - signoff run detmold_tpu_90_2_2 --record on G9: SIGNOFF PASS, 29 checks passed; every project check passed
     - +0.963
     - 0
     - +0.036 (capture, ff)
     - not recorded
     - 0
     - 458,323
     - `Releases 1.4 and 2.2 <release_1_4_2_2.rst>`_
   * - R14
     - 27f84bd
     - release 1.4's layout from the tree onwards: trunk driver and taps as clkinv_16, CORE_CLK multiplexer as mux2_8, then the rounds and stages of R13 (CORE_CLK 3.540 ns, SCAN_CLK 3.609 ns at ss)
     - +0.505
     - 0
     - +0.062 (capture, ff)
     - 236 at global routing
     - 0
     - 440,093
     - `Releases 1.4 and 2.2 <release_1_4_2_2.rst>`_
   * - S12
     - 27f84bd
     - signoff run detmold_tpu_1_4 --record on R14: SIGNOFF PASS, 29 checks passed; every project check passed
     - +0.505
     - 0
     - +0.062 (capture, ff)
     - not recorded
     - 0
     - 440,093
     - `Releases 1.4 and 2.2 <release_1_4_2_2.rst>`_
   * - Releases 1.4 and 2.2 release run
     - clean clone of db7cd28, build/ empty
     - make signoff SIGNOFF_FLAGS=--release: R14 and G9 rebuilt byte for byte (the grade's layout by make g22-layout beside the run, which then found it up to date); SIGNOFF PASS for detmold_tpu_1_4 and detmold_tpu_90_2_2, 30 checks passed each (lock and record among them), and every project check of both levels passed after them
     - +0.505 (1.4), +0.963 (2.2)
     - 0
     - +0.062 (1.4), +0.036 (2.2)
     - not recorded
     - 0
     - 440,093 (1.4), 458,323 (2.2)
     - `Releases 1.4 and 2.2 <release_1_4_2_2.rst>`_
   * - B2
     - 16f54a6 (RTL), bench of this record's commit
     - testbench: an OUTCTL write in the cycle of one match's fire, every channel, both matches, all combinations of actions (channel run at 10.0, 11.111, 12.658 and 13.0 ns); sign-off of the sources of both releases, no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `B2: an OUTCTL write in the cycle of one match's fire <b2_outctl_one_match.rst>`_
