B1: the testbench at the clocks of both grades
==============================================

The testbench drives CORE_CLK at the period given by ``+period_ns`` and HCLK
from it at twice that period, rising edges aligned, with TBCLK and SCAN_CLK
at 50 ns. Before the 90 MHz grade's RTL changes, the bench has to judge the
79 MHz grade (12.658 ns) and the 90 MHz grade (11.111 ns) alike. This run
makes it do so. No RTL changed. The bench change lands with this record,
on the RTL, patches and model of de8898c.

We built the bench with Verilator as ``make bench`` builds it (``--binary
--timing``, 3 jobs) into build/bench90, once on the release 1.0 sources and
once on a release 1.1 copy made as the ECO rule makes build/eco/src (the four
patches applied to copies of rtl, tb, constraints and design.json). Every
run of each design.json ran at each period, one after the other.

Failures before the change
--------------------------

Only the channel run failed, on both sources. Release 1.1 at 11.111 ns::

   761086.1 ns  channel  MISMATCH both matches with OUTCTL: no trial placed the write of channel 0 in the cycle of the fire
   OUTCTL write met both matches in their cycle on 26 of 32 channels
   channel: 6 mismatches

Release 1.0 failed at 11.111 ns with the same first line. At 10.0 and
10.5 ns the run stopped at the bounds of its own measurement::

   669383.0 ns  channel  MISMATCH both matches with OUTCTL: latency 7 and step 100 cycles
   702684.0 ns  channel  MISMATCH both matches with OUTCTL: latency 7 and step 95 cycles

Cause
-----

The test of both matches and an OUTCTL clear in one cycle sets PRE 19, so a
time step is 20 TBCLK cycles (1 us). It needs the host write to land in the
cycle of the fire. A host transfer starts only on an HCLK edge, so the write
lands on one core-cycle parity, and the trial picks the next step or the one
after to meet it. At 12.658 ns a step is 79 core cycles, odd, so one of the
two always has the right parity. At 11.111 ns it is 90 cycles. Both choices
then end on the same HCLK phase, and TBCLK keeps nearly the same phase to
the core clock for the whole run, so a channel meets the fire only where the
slow drift of that phase happens to help (26 of 32 channels).

The step's bounds of 70 to 90 core cycles held for 79 MHz alone. A second
wait had the same origin: the time-base reset test waited ``200 * (PRE + 1)``
core cycles for a match 32 steps ahead, which covers the match only while
the core period stays above 8 ns. No period in this run reached that limit.

Change
------

Only tb/tpu_tb.sv changed, and eco/tb.patch was regenerated against it with
the same content (only its hunk offsets moved).

* The TBCLK period is a named constant (50 ns), used by both clock
  generators and by the rate check.
* The step is derived as ``20 * 50 ns / core period``. The measured step
  must lie between the floor and the ceiling of that value, in place of 70
  to 90 cycles, so the check is tighter at every period. The latency bound
  of 2 to 20 cycles is unchanged.
* The trial predicts the fire one and two steps ahead from the derived step
  and picks the one whose parity the write can meet, as before. When
  neither can, the next tb_clk edge is delayed by one core period, which
  moves that fire and every later one by exactly one core cycle, and the
  write is issued one cycle later. TBCLK is asynchronous to both other
  clocks, so this is a legal stimulus. The delay is never taken when the
  step is odd, so the run at 12.658 ns places every write as before.
* The waits for a fire scale with the step (400 cycles at 12.658 ns as
  before).
* The time-base reset test waits for 51 TBCLK cycles per prescaler count,
  converted to core cycles at the present period (202 cycles for PRE 0 at
  12.658 ns, where it waited 200).
* The run prints how many trials were needed and how many took the delay.

Every check that stood before is made as before, with the same limit or a
tighter one.

Periods
-------

Each cell gives the result of all runs (11 on release 1.0, 12 on release
1.1) and, after the change, the channel run's trials for 32 channels.

.. list-table::
   :header-rows: 1

   * - Core period (ns)
     - Step (cycles)
     - Before, release 1.1
     - After, release 1.0
     - After, release 1.1
   * - 10.0
     - 100
     - channel fails (bounds)
     - pass
     - pass, 32 trials
   * - 10.5
     - 95.24
     - channel fails (bounds)
     - pass
     - pass, 52 trials
   * - 11.111
     - 90.00
     - channel fails (placement), also on release 1.0
     - pass
     - pass, 32 trials, 1 delayed edge
   * - 11.5
     - 86.96
     - pass
     - pass
     - pass, 32 trials
   * - 11.765
     - 85.00
     - pass
     - not run
     - pass (channel run only), 33 trials
   * - 12.0
     - 83.33
     - pass
     - pass
     - pass, 32 trials
   * - 12.5
     - 80
     - not run
     - pass
     - pass, 32 trials, 1 delayed edge
   * - 12.658
     - 79.00
     - pass
     - pass
     - pass, 32 trials
   * - 13.0
     - 76.92
     - pass
     - pass
     - pass, 37 trials

No period failed after the change. One delayed edge is enough for a whole
run, because the delay shifts every later step. Where the step is not a
whole number of cycles, the landing of a fire moves by a cycle with the
TBCLK phase and the prediction can miss, so at 10.5 and 13.0 ns some
channels needed more than one trial. A channel has four. At 10.5 ns the
seeds 1 and 2 gave the same count, since the placement does not depend on
the random values. All runs together took 15.4 to 19.9 s per period on one thread each.

Planted faults
--------------

Each fault was put into a copy of the release 1.1 sources in
build/bench90/plants, built like the bench above and run as
``build/bench90/plants/NAME/obj/Vtpu_tb +test=RUN +period_ns=P``. None of
them is in the project.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - First failing line
   * - OUTCTL write lost when both matches fire (``out_both`` without the
       write, tpu_channel.sv)
     - channel, 11.111 and 12.658
     - ``both matches of channel 0 with an OUTCTL clear: ch_out 1 after 0
       changes, expected 0 after 1``
   * - Write placed on the wrong HCLK phase (parity test inverted in the
       bench), so it lands one cycle after the fire
     - channel, 11.111 and 12.658
     - ``both matches with OUTCTL: no trial placed the write of channel 0
       in the cycle of the fire``
   * - A MATCHA write never arms (tpu_channel.sv)
     - reset_tb, 11.111 and 12.658
     - ``restart after one TBCTRL load: re-armed match of channel 1 did not
       act once``

Sign-off on sources
-------------------

``signoff run ... --only design,bench,mutants,coverage -j 3``, release 1.0
with signoff/detmold_tpu.toml, and release 1.2 with a copy of its
configuration whose design is the release 1.1 copy above. Both gave 4 of 4
groups passed, at 12.658 ns, which their design.json states.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.2
     - Bar
   * - lines
     - 99.52% (825 of 829)
     - 99.76% (827 of 829)
     - 90%
   * - branches
     - 96.31% (339 of 352)
     - 96.88% (341 of 352)
     - 90%
   * - mutants, all
     - 30 of 30
     - 30 of 30
     - 26 of 30
   * - mutants, control
     - 19 of 20
     - 19 of 20
     - 14 of 20
   * - bench, coverage, mutants (s)
     - 202, 206, 572
     - 223, 225, 637
     -

The only survivor in both is mutant 105, ``IDLE, ERROR2`` stuck at 1 in the
logic of ``u_host.req_wmask`` (tpu_ahb_slave.sv:171). The figures equal
those of the last sign-off runs of release 1.0 and release 1.1, whose
sources and bench release 1.2 shares.

Not checked
-----------

* Sign-off at 11.111 ns. Both configurations state 12.658 ns, so the direct
  Verilator runs above stand for it. Gate-level simulation was not run.
* The match test reads CAPTA of a loopback channel and accepts the match
  value or the next one. That holds while a 50 ns step outlasts the
  loopback's synchronizer delay, which we estimate at core periods under
  about 16 ns. No period above 13 ns was tried, apart from the slow core
  clocks that the bench sets itself.
