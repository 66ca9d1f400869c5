B2: an OUTCTL write in the cycle of one match's fire
===================================================

The interface note (Channel registers, Output) orders the actions of one
cycle as match A, match B, OUTCTL write. The channel forms the four
outcomes ahead of the compare (``out_none``, ``out_a``, ``out_b``,
``out_both`` in tpu_channel.sv), and the fire bits select one. This run adds
the test that a one-line fault in the write term of ``out_a`` or ``out_b``
had passed. No RTL changed; only tb/tpu_tb.sv did.

The fault
---------

In a copy of the RTL of 16f54a6, the write term of ``out_a`` was given one
bit of the action in place of two::

   assign out_a = outctl_write ? apply_action(level_a, wr_data[1:1]) : level_a;

The bench was built as ``make bench`` builds it (Verilator ``--binary
--timing``) in a folder under /tmp, and all twelve runs passed at 12.658 ns.

Cause
-----

The only test built to land an OUTCTL write in the cycle of a fire is the
sweep of both matches with an OUTCTL clear, which selects ``out_both``. No
test was built to land a write in the cycle in which one match fires alone,
so ``out_a`` and ``out_b`` were judged only with no write in their cycle.

Test
----

``single_match_outctl_sweep`` in the channel run, after the sweep of both
matches. PRE 19 makes a time step 20 TBCLK cycles (79 core cycles at
12.658 ns, 90 at 11.111 ns), as in that sweep.

* The host write latency is measured first: an OUTCTL toggle on channel 0,
  with no match armed, from the start of its transfer on an HCLK edge to the
  change of ch_out[0].
* Round 0 fires match A alone and round 1 match B alone, on every channel.
  Channel k takes combination k in round 0 and (k + 11) mod 32 in round 1,
  with the start level in bit 0, the write's action in bits 2:1 and the
  match's action in bits 4:3, so each round holds all 32 combinations of
  start level, match action and write action.
* A trial sets the start level, arms match A of the probe channel k + 1
  (action toggle) to learn the cycle of a fire, then arms the match under
  test and the probe's for one or two steps later and starts the write so
  that it lands in that fire's cycle. Where neither step suits the HCLK
  phase, the next tb_clk edge is delayed by one core period, as in the sweep
  of both matches.
* The cycle of the write (start of its transfer plus the measured latency)
  and the cycle of the fire (the probe's second toggle) decide whether the
  trial is a hit. The output under test plays no part in that decision.
* Every trial is judged. A hit expects the match's action and then the
  write's in one cycle: ch_out[k]'s final level, the number of its changes
  and their cycles. A miss expects the two as separate events in their own
  cycles. STATUS is read back with the match's flag and OUT.
* A channel that has no hit in four trials fails.

Runs of the new bench
---------------------

The channel run, built from the work tree's RTL (that of 16f54a6) in folders
under /tmp, at four core periods:

.. list-table::
   :header-rows: 1

   * - Period (ns)
     - Result
     - Channel rounds with a hit
     - Trials
     - tb_clk delayed
   * - 10.0
     - BENCH PASS
     - 64 of 64
     - 64
     - 0
   * - 11.111
     - BENCH PASS
     - 64 of 64
     - 64
     - 1
   * - 12.658
     - BENCH PASS
     - 64 of 64
     - 64
     - 0
   * - 13.0
     - BENCH PASS
     - 64 of 64
     - 64
     - 0

At 12.658 ns the channel run now ends at 101,130 core cycles, up from
79,610, within its watchdog of 150,000. ``make bench`` passed 12 of 12 runs,
and ``make grade90-bench`` passed 12 of 12 runs at 11.111 ns and at
12.658 ns. The grade's channel run ends at 102,492 core cycles at
11.111 ns.

Since every trial hit at every period, the judgement of a miss runs only in
the two bench copies below.

Faults planted
--------------

Each fault was put into a copy of rtl/ under /tmp and built with the old
bench (that of 16f54a6) and with the new one. None of them is in the
project. Every fault below passed all twelve runs of the old bench at
12.658 ns, and fails the channel run of the new bench at 12.658 ns with the
line given. The first is the fault above; the others are its neighbours in
the same lines.

.. list-table::
   :header-rows: 1

   * - Fault (tpu_channel.sv)
     - First failing line of the new channel run
   * - ``out_a``: action ``wr_data[1:1]``
     - ``match A of channel 2 (action 0, from 0) in the cycle of an OUTCTL
       write of action 1: ch_out 0 after 0 changes, expected 1 after 1``
   * - ``out_a``: action ``wr_data[0:0]``
     - ``match A of channel 5 (action 0, from 1) in the cycle of an OUTCTL
       write of action 2: ch_out 1 after 0 changes, expected 0 after 1``
   * - ``out_a``: write applied to ``out_level`` in place of ``level_a``
     - ``match A of channel 8 (action 1, from 0) in the cycle of an OUTCTL
       write of action 0: ch_out 0 after 0 changes, expected 1 after 1``
   * - ``out_a``: write term never selected
     - ``match A of channel 2 (action 0, from 0) in the cycle of an OUTCTL
       write of action 1: ch_out 0 after 0 changes, expected 1 after 1``
   * - ``out_b``: action ``wr_data[1:1]``
     - ``match B of channel 1 (action 1, from 0) in the cycle of an OUTCTL
       write of action 2: ch_out 1 after 1 changes, expected 0 after 0``
   * - ``out_b``: action ``wr_data[0:0]``
     - ``match B of channel 1 (action 1, from 0) in the cycle of an OUTCTL
       write of action 2: ch_out 1 after 1 changes, expected 0 after 0``
   * - ``out_b``: write applied to ``out_level`` in place of ``level_b``
     - ``match B of channel 3 (action 1, from 0) in the cycle of an OUTCTL
       write of action 3: ch_out 1 after 1 changes, expected 0 after 0``
   * - ``out_b``: write term never selected
     - ``match B of channel 1 (action 1, from 0) in the cycle of an OUTCTL
       write of action 2: ch_out 1 after 1 changes, expected 0 after 0``

The same faults in ``out_none`` and ``out_both`` (action ``wr_data[1:1]``),
and ``out_a``, ``out_b`` or the ``2'b01`` arm falling back to ``out_level``
or ``out_none`` with no write, already failed earlier tests of the channel
run. The old bench was not run on those five.

The test's own decision was seen to fail on a bad input, in two bench
copies under /tmp with the correct RTL at 12.658 ns. One started the write
two HCLK cycles late, the other four core cycles early. In both, each of
channels 0 to 19 in round 0 reported ``no trial placed the write of channel
k in the cycle of the fire``, and the run stopped at 20 mismatches. No trial's judgement of
the separate events disagreed with the RTL.

Sign-off on sources
-------------------

``make ci-signoff`` (release 1.4, ``--only lock,design,bench,mutants,coverage``)
at 12.658 ns, and ``signoff run signoff/detmold_tpu_90_2_2.toml --only
lock,design,bench,mutants,coverage`` at 11.111 ns, the periods that each
level's design.json states, both on the work tree with the new bench:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 2.2
   * - verdict
     - SIGNOFF PARTIAL, 5 of 5 groups passed
     - SIGNOFF PARTIAL, 5 of 5 groups passed
   * - RTL simulation time of the twelve runs
     - 18.9 s
     - 21.1 s
   * - lines
     - 99.77%
     - 99.77%
   * - branches
     - 96.97%
     - 97.12%
   * - mutants, all
     - 93.3% (survivors 6 and 14)
     - 93.3% (survivors 5 and 14)
   * - mutants, control
     - 95.0% (survivor 105)
     - 100%

These equal the coverage and mutant figures of S12 and S11 in the README to
their precision. The whole sign-off run of either release was not repeated
with the new bench.
