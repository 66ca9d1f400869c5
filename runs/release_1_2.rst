Release 1.2: scan capture timed (R9, R10, R11)
==============================================

Up to release 1.1 the block was constrained in func and shift only, so
capture (scan_mode 1, scan_en 0) was timed in no mode. Shift holds scan_en
at 1, which opens every clock gate and leaves the gates' enable checks out,
and the shift constraints take the 37 functional D pins of the TBCLK
crossings' first stages out of hold. The integration notes told the test
program to mask those first stages, from figures of R3's layout (24 hold
misses at ff, worst -0.078 ns). Release 1.2 adds a capture mode at SCAN_CLK's
20 MHz and planned to repair its hold misses by ECO on release 1.1's routed
database (R8).

Capture mode
------------

eco/capture.sdc sets scan_mode to 1 and scan_en to 0 by case analysis, puts
SCAN_CLK (50 ns, 1.5 ns setup and 0.05 ns hold uncertainty) on scan_clk, and
applies the derates of the other modes. The tester drives scan_in, ch_in and
the bus inputs and strobes every output on scan_clk, with 10 ns and 0 ns
outside the block, as in shift. ch_in therefore reaches the channel
synchronizers' first stages as a timed input. The three resets are held at 1
by case analysis, because the tester keeps them high through scan test, and
in scan mode they reach only the synchronizers' first two stages,
u_host.held_valid and hreadyout. Capture has no other exception, so the 37
first stages are timed with both sides on SCAN_CLK. The shift constraints
keep their exception on those pins, since in shift the pins still capture
nothing (eco/shift_sdc_1_2.patch changes only its comment).

signoff/detmold_tpu_1_2.toml adds the mode, an entry for SCAN_CLK in capture
and a port entry for capture, with the same figures as the specification's
shift entries, which the plan derives (Scan test section).

Before the ECO (R9)
-------------------

We ran sign-off's timing checks on R8's layout with the 1.2 constraints
(``signoff run signoff/detmold_tpu_1_2.toml --only timing,crossings -D
layout=build/eco/final.def``, 8 threads, 7 minutes). Every check passed,
capture included::

  PASS  crossings    14 of 14 items passed, 61 s
  PASS  electrical   28 of 28 items passed, 268 s
  PASS  slack        63 of 63 items passed, 271 s
  PASS  clocks       18 of 18 items passed, 431 s
  PASS  constrained  26 of 26 items passed, 431 s
  PASS  exceptions   3 of 3 items passed, 431 s
  PASS  sdc          35 of 35 items passed, 432 s

Capture reads +18.039 ns of setup slack at ss and +0.342, +0.153 and
+0.057 ns of hold slack at ss, tt and ff. All 37 first stages have a hold
row in capture at every corner, and none is below zero. The worst five, from
sign-off's rows (sta.tsv):

==================================  =======================  ======  ======  ======
First stage (D)                     Start                    ss      tt      ff
==================================  =======================  ======  ======  ======
u_tbase.u_toggle_sync.stage1        u_tsync.cfg_toggle       +0.342  +0.153  +0.057
u_tbase.u_return_sync.stage1        u_tsync.u_valid_sync.q   +0.407  +0.198  +0.086
u_tbase.pre_cur[2]                  u_tsync.cfg_pre[2]       +0.524  +0.243  +0.111
u_tbase.pre_cur[5]                  u_tsync.cfg_pre[5]       +0.535  +0.248  +0.114
u_tbase.pre_cur[6]                  u_tsync.cfg_pre[6]       +0.552  +0.258  +0.119
==================================  =======================  ======  ======  ======

The worst Gray bit is u_tsync.u_gray_sync.stage1[7] at +0.174 ns (ff). The
worst path is a Q-to-D path with no logic, and its margin is the insertion
difference of the two branches of SCAN_CLK. At ff the CORE_CLK branch
reaches u_tsync.cfg_toggle at 1.192 ns and the TBCLK branch reaches the
first stage at 1.342 ns, so the launch comes 0.150 ns early. The flop's
clock-to-Q and the wire (0.204 ns) cover that, the 0.05 ns uncertainty and
the -0.053 ns hold time with 0.057 ns to spare. R3's trees had no clock
buffers on the scan side of the TBCLK multiplexer. R6's scripts add three
there (tb_clk_scan_delay_0 to 2, 0.20 ns at ff) to balance SCAN_CLK against
CORE_CLK's tree, and R8 keeps R6's trees, so R3's misses no longer occur.

The functional bounds on the same pins are far from their limit. The Gray
bus's 12.6 ns bound reads +10.745 ns at ss in func (stage1[11], the worst of
the 24), and no crossing pin is below +10.7 ns.

The ECO
-------

The repair needs one delay cell for each endpoint that misses hold in
capture, and R9 found none, so the count is 0 and the configuration's goal
is cells_added at most 0. eco/capture_hold.tcl runs as a scripted stage on
R8's 6_final.odb all the same (``make eco12-layout``). It extracts R8 at ss,
tt and ff as sign-off does, reports the 37 first stages, finds no endpoint
under zero slack, and writes the database unchanged::

  [INFO FLW-0075] 37 first stages of the TBCLK crossings
  [INFO FLW-0077] first stage fast       0.058 u_tbase.u_toggle_sync.stage1$_DFF_PP0_/D
  [INFO FLW-0070] 0 endpoints miss hold in capture
  [INFO FLW-0060] 0 cells new or changed, 0 nets rerouted

Its own timing read the worst first stage at +0.058 ns (ff), 1 ps from
sign-off's figure. Release 1.2's final DEF is R8's, byte for byte (sha256
f48a8dd4). Had a pin failed, the same stage would have put the smallest of
dlygate4sd1, sd2 and sd3 that leaves 0.05 ns of margin on its D net, beside
the flop, with every other cell locked. That branch has not been run on this
layout.

After the stage, R10's rows for the 37 first stages in capture at ss, tt
and ff, and the Gray bound in func (+10.745 ns at ss on stage1[11]), equal
R9's to the picosecond, since the layout is the same.

Result
------

The whole sign-off run of the 1.2 configuration (R10, ``signoff run
signoff/detmold_tpu_1_2.toml --record`` at commit 21d54ab, 8 threads, 38
minutes) passed 28 checks. Two could not run, and its verdict was SIGNOFF
FAIL::

  ERROR frozen       0 of 1 items passed, 23 s
          error run: frozen.start is the final layout itself
  PASS  crossings    14 of 14 items passed, 266 s
  PASS  slack        63 of 63 items passed, 606 s
  PASS  clocks       18 of 18 items passed, 757 s
  PASS  exceptions   3 of 3 items passed, 757 s
  PASS  mutants      2 of 2 items passed, 1105 s
  PASS  lvs          11 of 11 items passed, 1383 s
  PASS  drc          3 of 3 items passed, 2244 s
  ERROR goals        15 of 16 items passed, 0 s
          error cells_added: this run measured no figure cells_added
  SIGNOFF FAIL detmold_tpu_1_2 (not signed off): 28 passed; failed: frozen, goals

The frozen check compares the final layout with its start, and it refuses a
start that equals the final layout, which is what an ECO that changes no
cell gives. cells_added comes from that check, so the goal that bounds it
could not be read either. Both stand in signoff/pending as rows of the
sign-off command (reason 'tool:'), with ``make eco12-unchanged`` in their
place. That check compares release 1.2's final DEF with R8's (equal) and
reads the stage's count of changed cells (0). It fails, as it must, when
given R6's DEF as the start. The other goals, R8's func and shift setup and
hold slack at ss, tt and ff, all passed, with every figure equal to R8's.
R10's figures are recorded in runs/signoff.csv under detmold_tpu_1_2.

.. list-table::
   :header-rows: 1

   * - Figure
     - R8 (release 1.1)
     - R10 (release 1.2)
   * - setup slack at ss, func, shift and capture
     - +0.423 ns, +0.571 ns, not timed
     - +0.423 ns, +0.571 ns, +18.039 ns
   * - hold slack at ff, func, shift and capture
     - +0.073 ns, +0.147 ns, not timed
     - +0.073 ns, +0.147 ns, +0.057 ns
   * - hold slack in capture at ss and tt
     - not timed
     - +0.342 ns, +0.153 ns
   * - exceptions, excepted endpoints, timed endpoints
     - 15, 329, 33,909
     - 18, 329, 47,663
   * - cells placed, added, moved, removed
     - 36,566, 1, 0, 0
     - 36,566, 0 (own check, sign-off's frozen could not run)
   * - hold-fix cells (own report)
     - 0.31%
     - 0.31%, of which scan capture 0.00%
   * - SCAN_CLK insertion and skew at ss (own report)
     - 3.77 ns, 0.35 ns in shift
     - 3.77 ns, 0.35 ns in shift and in capture
   * - coverage, lines and branches
     - 99.8%, 96.9%
     - 99.8%, 96.9%
   * - mutants caught, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - power (estimate), IR drop
     - 117.1 mW, 0.24%
     - 117.1 mW, 0.24%
   * - DRC, router violations
     - 0, 0
     - 0, 0

The three more exceptions are the capture mode's case analysis (scan_mode
and scan_en, and the three resets). The timed endpoints grow by the capture
mode's.

The own checks on release 1.2's database all passed (``make eco12-checks``,
9 minutes): the clock report in func, shift and capture at ss, tt and ff,
the hold report with its new scan capture class (0 cells, 0.31% in all), the
X check, the scan shift through all 16 chains, the capture test, the size
report, and the equivalence of the netlist with the 1.1 RTL. The capture
test checked all 69 first stages in 14 patterns (966 compares, none unknown)
and failed on the planted swap of two Gray first stages' D nets with 16
mismatches. With its pattern widened to every D pin, the hold report moves
325 of the 330 hold cells into the scan capture class, so the class is
wired.

What was not checked: at-speed capture on the functional clocks, and the
timing of capture in simulation, since the capture test is a zero-delay
simulation that shows function. The ECO stage's repair branch has not run
on this layout.

Clean rebuild
-------------

``make signoff`` in a clean checkout of 0df7dca, with build/ empty and the
lock folder beside the clone, took 64 minutes on 8 threads. It built R6's
layout from synthesis (final DEF e740234f, byte for byte R6's), the 1.1 ECO
on it (f48a8dd4, R8's) and the 1.2 stage (f48a8dd4 again, 0 endpoints
missing hold in capture). The whole sign-off run then gave SIGNOFF OPEN,
with the lock check run and passed, the record within R10's figures, and
only the two pending items open::

  PASS  lock         1 of 1 items passed, 0 s
  OPEN  frozen       0 of 1 items passed, 21 s
  PASS  drc          3 of 3 items passed, 2474 s
  OPEN  goals        15 of 16 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF OPEN detmold_tpu_1_2 (not signed off): 29 passed; open: frozen, goals

Every project check passed on the rebuilt 1.2 database: the unchanged-layout
comparison, the clock report in three modes, the hold report, the X check,
the scan shift, the capture test and its planted fault, the size report and
the equivalence with the 1.1 RTL.

Release run
-----------

``signoff run signoff/detmold_tpu_1_2.toml --release`` at commit 6b5fc85, on
the same layout, ran in about 40 minutes on 8 threads. Under the release
bars nothing may stand open, so the two pending items fail it, while the
other 29 checks passed, the record among them::

  ERROR frozen       0 of 1 items passed, 24 s
          error run: frozen.start is the final layout itself [open: tool: ...]
  PASS  lvs          11 of 11 items passed, 1439 s
  PASS  drc          3 of 3 items passed, 2336 s
  ERROR goals        15 of 16 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL detmold_tpu_1_2 (not signed off): 29 passed; failed: frozen, goals

Release 1.2 is therefore not signed off. Its layout is release 1.1's, which
is, and what 1.2 adds is the capture mode's constraints and their sign-off.

Earlier releases
----------------

The 1.2 sources leave release 1.1's patches, constraints and scripts as they
were. In the clean checkout, at 6b5fc85, ``make signoff-1.1`` gave release
1.1's configuration SIGNOFF PASS with 31 checks passed (lock, frozen, goals
and record among them) and passed its project checks (clock report in func
and shift, hold report, X check, scan shift, size, equivalence with the 1.1
RTL), in 56 minutes. In the same checkout ``make signoff-1.0`` then gave release 1.0's
configuration SIGNOFF PASS with 30 checks passed and passed its project
checks (clock report, hold report, X check, scan shift, size), in 49
minutes. Both earlier releases keep their verdicts.


Frozen check against release 1.0's layout (R11)
-----------------------------------------------

R10 and the release run failed on the frozen check, because the
configuration named release 1.1's layout (R8) as the start, and that layout
is also release 1.2's final layout. The check exists to compare an ECO's
result with the design it was frozen from, and with the two equal it
refused::

  ERROR frozen       0 of 1 items passed, 23 s
          error run: frozen.start is the final layout itself
  ERROR goals        15 of 16 items passed, 0 s
          error cells_added: this run measured no figure cells_added

The frozen design is release 1.0's layout (R6, RTL frozen at 242e651), and
make rebuilds it byte for byte. Releases 1.1 and 1.2 are scripted stages on
it, so release 1.2's configuration now starts its frozen check at R6's final
DEF (build/flow/final.def), with pins, outline, clock tree, logic and
placement kept and release 1.1's exception for the bridge synchronizer's
first stage. Its goals bound both ECOs together: cells_added at most 1
(release 1.1's delay cell, none from 1.2) and nets_rerouted at most 3
(release 1.1's three nets). The two 'tool:' rows left signoff/pending.
``make eco12-unchanged`` stays as the project's own check that the 1.2
stage wrote release 1.1's layout unchanged, but it no longer stands in for
sign-off.

A run of the two checks alone (``--only frozen,goals``) passed frozen, and
the whole run with ``--record`` (R11, at commit c644b5b, 8 threads, 44
minutes) gave SIGNOFF PASS::

  PASS  frozen       6 of 6 items passed, 492 s
          note: logic: frozen.except allows 1 changes
  PASS  drc          3 of 3 items passed, 2618 s
  PASS  goals        17 of 17 items passed, 0 s
  SIGNOFF PASS detmold_tpu_1_2: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure against R6
     - Release 1.1 (R8)
     - Release 1.2 (R11)
   * - cells added, removed, resized, moved
     - 1, 0, 0, 0
     - 1, 0, 0, 0
   * - nets rerouted
     - 3
     - 3
   * - frozen items (pins, outline, clock tree, logic, placement, except list)
     - 6 of 6
     - 6 of 6

Every other figure equals R10's: setup +0.423, +0.571 and +18.039 ns at ss
in func, shift and capture, hold +0.073, +0.147 and +0.057 ns at ff, 117.1
mW (estimate), coverage and mutants as before, and the twelve slack goals
held to R8's figures. The record rewrote runs/signoff.csv with the same
values.

Release run in a clean checkout
-------------------------------

With the bench change for the 90 MHz grade landed (record B1), we cloned
commit 60ded8f into an empty folder beside the lock and ran ``make signoff
SIGNOFF_FLAGS=--release`` (8 threads, 67 minutes). It built R6's layout from
synthesis (final DEF e740234f, as before), the 1.1 ECO on it (f48a8dd4) and
the 1.2 stage (f48a8dd4, unchanged), then ran the whole sign-off of the 1.2
configuration under the release bars, which gave SIGNOFF PASS::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  bench        18 of 18 items passed, 115 s
  PASS  frozen       6 of 6 items passed, 465 s
  PASS  slack        63 of 63 items passed, 522 s
  PASS  drc          3 of 3 items passed, 2511 s
  PASS  goals        17 of 17 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS detmold_tpu_1_2: 31 passed; not applicable: rebuilt, levels, faults

Every project check then passed: the unchanged-layout comparison, the
clock report in func, shift and capture at ss, tt and ff (15 rows), the hold
report (330 cells, 0.31%, of which cross-domain 0.09%), the X check, the
scan shift through all 16 chains, the capture test (69 first stages, 966
checks) and its planted fault (16 mismatches), the size report (45.1%
starting utilization) and the equivalence of the netlist with the 1.1 RTL.

In the same checkout, with the new bench, ``make signoff-1.1`` gave release
1.1's configuration SIGNOFF PASS with 31 checks passed and passed its
project checks (clock report in func and shift, hold report, X check, scan
shift, size, equivalence with the 1.1 RTL) in 60 minutes, and ``make
signoff-1.0`` gave release 1.0's configuration SIGNOFF PASS with 30 checks
passed and passed its project checks (clock report, hold report, X check,
scan shift, size) in 54 minutes. Both earlier releases keep their verdicts
with the bench as it now stands.
