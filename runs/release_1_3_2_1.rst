Releases 1.3 and 2.1: the release run
=====================================

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of a400b87, with
build/ empty and the lock folder beside the clone, on 8 threads (4 for the
90 MHz grade's flow). The clone's ``make grade21-layout`` was started beside
it, 150 s after the release run began, so that the grade's layouts were
built while release 1.3 was signed off; the release run's signoff-2.1 then
found them up to date.

Layouts
-------

Every layout came out byte for byte as in the working tree:

=========================  ================================================================
Layout                     sha256 of the final DEF
=========================  ================================================================
R6 (release 1.0)           e740234f6b66b63e9de6e7a0caafc8910d3abce20f0c59d773d650741db4731f
R8 (releases 1.1, 1.2)     f48a8dd44deb457b85c8e0d253a16f4291b87b84b0562a4f268d9b6fdb6df964
R12 (release 1.3)          8aa7586a32ef61ffaf9349e9406e9c023ac7542696e19a52262a43e3f2f067a0
G6 (release 2.0)           59289e0a850471805a48a7d0ff179db02e6f28aa1f8c6bdf0e000a0db71ff8ff
G7 (release 2.1)           053dbe2e5e8a506409c8063a645f19984b41b3bdf96b0200bdd60268d1e4a6ad
=========================  ================================================================

Release 1.3
-----------

Its whole sign-off run under the release bars (build/signoff/detmold_tpu_1_3
in the clone)::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  electrical   28 of 28 items passed, 476 s
  PASS  slack        63 of 63 items passed, 482 s
  PASS  frozen       6 of 6 items passed, 502 s
  PASS  mutants      2 of 2 items passed, 1238 s
  PASS  drc          3 of 3 items passed, 2440 s
  PASS  goals        17 of 17 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS detmold_tpu_1_3: 31 passed; not applicable: rebuilt, levels, faults

Every project check passed:

- scan enable report: ``PASS scan enable`` (tree 0.983 ns at ss, as R12)
- clock report in func, shift and capture: CORE_CLK 3.692 ns and skew
  0.345 ns, HCLK 3.464 ns, TBCLK 2.791 ns, SCAN_CLK 3.773 ns at ss
- hold-fix share by class:

  ::

    class             cells   area_um2  share_%
    cross_domain       97.0      376.6     0.09
    macro_pin           0.0        0.0     0.00
    scan_shift          4.0       15.0     0.00
    scan_capture        0.0        0.0     0.00
    scan_enable         0.0        0.0     0.00
    other             229.0      932.1     0.22
    unattributed        0.0        0.0     0.00
    total               330     1323.8     0.31
    scan enable tree, not counted: 357 buffers, 3265.6 um2

- X check (400 samples, no unknown control output), scan shift through the
  16 chains, capture at 69 first stages with scan_en switched at 10 ns and
  1 ps, and its planted failures (464, 464 and 16 mismatches), size (36,584
  cells placed) and equivalence of the final netlist with release 1.1's RTL
  (EQUIVALENT).

Release 2.1
-----------

Its whole sign-off run under the release bars (build/signoff/
detmold_tpu_90_2_1 in the clone) gave SIGNOFF FAIL::

  PASS  lock         1 of 1 items passed, 0 s
  FAIL  frozen       5 of 6 items passed, 486 s
          fail listed: 1 frozen.except names that match no change: scan_en_branch_buf_20
  PASS  electrical   28 of 28 items passed, 543 s
  PASS  slack        63 of 63 items passed, 546 s
  PASS  mutants      2 of 2 items passed, 1028 s
  PASS  drc          3 of 3 items passed, 2602 s
  FAIL  goals        14 of 17 items passed, 0 s
          fail setup_slack_func_tt_025C_1v80_ns: 2.3 (at least 2.306) [open: ...]
          fail setup_slack_func_ff_n40C_1v95_ns: 2.9939 (at least 2.999) [open: ...]
          fail hold_slack_shift_tt_025C_1v80_ns: 0.29114 (at least 0.293) [open: ...]
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL detmold_tpu_90_2_1 (not signed off): 29 passed; failed: frozen, goals

The frozen failure was the configuration's: of the two resized branches
only scan_en_branch_buf_8 was placed again, and the exception also named
scan_en_branch_buf_20, which matched no change. Commit ad7e19c names only
the first, and sign-off's frozen check on G7 then passed (6 of 6, run with
``--only frozen``). The whole run was not repeated after that commit. The
three goals stand in signoff/pending (record
`R12 and G7 <r12_g7_scan_enable.rst>`_), so release 2.1 is not signed off.

Since signoff-2.1 stopped at the failed run, the clone did not run the
grade's project checks. ``make grade21-checks`` in the working tree, on the
same final DEF (053dbe2e), passed every one: the scan enable report (0.972
ns worst in the tree at ss), the clock report in three modes (CORE_CLK
3.281 ns and skew 0.401 ns, HCLK 2.923 ns, TBCLK 2.789 ns, SCAN_CLK 3.379
ns at ss), the hold-fix share, the X check, scan shift, capture with its
planted failures (476, 476 and 16 mismatches), size (37,888 cells placed)
and equivalence with the grade's RTL (EQUIVALENT). Its hold-fix share by
class::

  class             cells   area_um2  share_%
  cross_domain       28.0      250.2     0.06
  macro_pin           0.0        0.0     0.00
  scan_shift         21.2      168.9     0.04
  scan_capture        0.0        0.0     0.00
  scan_enable         0.0        0.0     0.00
  other             226.8      984.7     0.22
  unattributed        0.0        0.0     0.00
  total               276     1403.8     0.31
  scan enable tree, not counted: 376 buffers, 3490.8 um2

S8: release 2.1 after ad7e19c
-----------------------------

On a new machine, with build/ empty, ``make grade21-layout`` on bf2583f
rebuilt G6 (59289e0a...) and G7
(053dbe2e5e8a506409c8063a645f19984b41b3bdf96b0200bdd60268d1e4a6ad) byte
for byte, and ``make eco13-layout`` rebuilt R12 (8aa7586a...). Then ``make
signoff-2.1`` (the whole run, without ``--record`` and without the release
bars) gave::

  PASS  frozen       6 of 6 items passed, 513 s
  PASS  drc          3 of 3 items passed, 2478 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF OPEN detmold_tpu_90_2_1 (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

Only the three pending goals are open; every other check passed, frozen
among them with the corrected exception. The grade's project checks that
follow in the same target passed on G7 again (scan enable report, clock
report, hold-fix share, X check, scan shift through the 16 chains, capture
with its planted failures at 476, 476 and 16 mismatches, size, and
equivalence: EQUIVALENT). A first start of the same run, made before the
grade's bench had been built in the new build/ (signoff run called
directly rather than through make), stopped on the bench's missing file
and was killed; make builds the bench ahead of the run. On the same
machine, ``make eco13-views`` and ``make grade21-views`` (on 527d4d6, whose
changes since bf2583f are records and one analysis script) wrote both
releases' views again, 13 of 13 files each in the views' own check.

Views: ``make eco13-views`` and ``make grade21-views`` wrote the views of
both releases with their capture constraints (13 of 13 files each in the
views' own check).

Release 2.1 on G8: the release run
----------------------------------

G8 is the scan enable stage with every other net's wires held (record
`G8 <g8_held_wiring.rst>`_). A clean clone of 54de208, with build/ empty
and the lock folder beside it, ran ``make grade21-layout`` on 4 threads for
the grade's flow, which rebuilt G6
(59289e0a850471805a48a7d0ff179db02e6f28aa1f8c6bdf0e000a0db71ff8ff) and G8
(47aaaee90c17d3860f74a2e436bbd53b5106f8bd9c38e8ac9445d75c05b9d1e6) byte for
byte, while S9 ran in the working tree.

Its first sign-off under the release bars (``make signoff-2.1
SIGNOFF_FLAGS=--release`` on 54de208) passed every check but one::

  PASS  frozen       6 of 6 items passed, 577 s
  PASS  drc          3 of 3 items passed, 3200 s
  PASS  goals        17 of 17 items passed, 0 s
  FAIL  record       18 of 19 items passed, 0 s
          fail excepted_endpoints: 389, recorded as 393 (within 0.02)
  SIGNOFF FAIL detmold_tpu_90_2_1 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The clone had been made before S9's figures were committed, so its
runs/signoff.csv still held G7's (393 excepted endpoints against G8's 389).
The release run has to follow the commit of the record run. The clone was
then brought to 8ce800f, which adds S9's record and changes no build input
(README, runs/ and doc/ only), and the same target ran again on the same
build folder: make found both layouts up to date.

The second sign-off under the release bars (build/signoff/
detmold_tpu_90_2_1 in the clone) gave **SIGNOFF PASS**::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  electrical   28 of 28 items passed, 576 s
  PASS  slack        63 of 63 items passed, 583 s
  PASS  frozen       6 of 6 items passed, 590 s
  PASS  mutants      2 of 2 items passed, 1146 s
  PASS  lvs          11 of 11 items passed, 2056 s
  PASS  drc          3 of 3 items passed, 3187 s
  PASS  goals        17 of 17 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS detmold_tpu_90_2_1: 31 passed; not applicable: rebuilt, levels, faults

The grade's project checks that follow in the same target passed in the
clone: the scan enable report (0.972 ns worst in the tree at ss, +1.183 ns
of hold at the SE and SCE pins at ff), the clock report in three modes
(CORE_CLK 3.277 ns and skew 0.398 ns, SCAN_CLK 3.375 ns at ss), the
hold-fix share by class (0.31% in all, scan enable 0.00; the same table as
S9's in the G8 record), the X check, scan shift through the 16 chains,
capture at 69 first stages with its planted failures (476, 476 and 16
mismatches), size, and equivalence with the grade's RTL (EQUIVALENT).

Release 1.3's stage script changed with 54de208 (a branch that 1.3 does
not take); ``make eco13-layout`` in the working tree then rebuilt R12 byte
for byte (8aa7586a...). Release 1.3's release run was not repeated on the
new commit; its verdict stands from a400b87.

``make grade21-views`` wrote release 2.1's views again from G8 (13 of 13
files in the views' own check; the Liberty models' slack within 0.08 ns of
the block's).

Releases 1.0 to 1.2 and 2.0
---------------------------

Their layouts are the DEFs above, rebuilt byte for byte in this clone; they
were not signed off again here. Their function checks with the new bench
(``signoff run ... --only lock,design,bench,mutants,coverage``, each with
its own output folder) kept their verdicts:

==========  ==============  ==========  ==========  ==========
Release     mutants         control     lines       branches
==========  ==============  ==========  ==========  ==========
1.0         30 of 30        19 of 20    99.52%      96.31%
1.1         30 of 30        19 of 20    99.76%      96.88%
1.2         30 of 30        19 of 20    99.76%      96.88%
2.0         30 of 30        20 of 20    99.76%      97.04%
==========  ==============  ==========  ==========  ==========

The grade's mutant 31 is now caught by reset_tb (before: 29 of 30). A copy
of the grade's RTL with the same fault in channel 21 fails reset_tb as
well (8 mismatches, STATUS of channel 21 reads TBRST set after the clear),
and the previous bench passes the mutant. The bench passed every run at
10.0, 11.111, 12.658 and 13.0 ns on the RTL of both grades.
