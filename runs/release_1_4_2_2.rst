Releases 1.4 and 2.2: reset crossings, the time base after a core reset, PRAM reads under stores
================================================================================================

Five faults of the released RTL broke rules of the interface note. We
repaired them in one change of RTL (782cf56), added a bench test for each
that fails before the repair and passes after it, and laid both grades out
again from synthesis: R14 for the 79 MHz grade (release 1.4) and G9 for the
90 MHz grade (release 2.2). Releases 1.0 to 1.3 and 2.0 to 2.1 carry the
faults and are superseded. R13, the first layout of release 1.4, missed the
plan's SCAN_CLK insertion and was replaced by R14, whose clock trunk is
built from inverters (see SCAN_CLK insertion on R13).

Faults and repairs
------------------

Core reset seen by the AHB slave
  The slave sampled core_rst_n with a plain two-flop synchronizer on HCLK, so
  a pulse between two HCLK edges reached the core, whose own synchronizer is
  cleared asynchronously, but not the slave. After the pulse the bridge
  copied req_toggle into ack_toggle and raised bridge_ready, and the slave's
  CORE_OPEN state took that as the answer: the transfer ended OKAY with the
  write lost or a read of 0. A flag (u_host.core_caught) that core_rst_n
  clears at once now feeds the synchronizer, so it shows the reset on the
  second HCLK edge after the pulse at the latest, and the state machine ends
  the transfer with ERROR before the bridge, three HCLK cycles or more after
  the pulse, can answer. Both grades' slaves carry it. The synchronizer now
  releases on the third HCLK edge after core_rst_n rises, one edge later
  than before.

Time base after a core reset
  Core reset cleared cfg_pre, cfg_en and cfg_toggle. After an even number of
  loads the time base's cfg_ack was 0, equal to the cleared toggle, so it
  saw no load and kept running; and a reset while a load waited for its
  boundary changed the held words while TBCLK could sample them. Now the
  words, the toggle and the acknowledge synchronizer survive a core reset
  and clear only while core_rst_n and tb_rst_n are both low (u_load_rst, a
  CORE_CLK reset synchronizer on the OR of the two ports). The core reset
  leaves a load of the cleared TBCTRL due (clear_due), which goes out once
  no load is in flight, and TBSTAT.LOADING shows it. The time base takes it
  at its next prescaler boundary, within PRE + 4 TBCLK cycles and two core
  cycles of the reset with no load in flight.

Counter clear at a time-base reset
  The counter and the Gray register cleared from the synchronous reset copy
  one TBCLK edge after valid fell from the asynchronous copy, and that edge
  may come at once, so their order at the core's synchronizers rested on
  wire delays that each had only the 12.6 ns bound. They now have no reset
  and clear once valid is low and the core's view of valid, returned through
  the never-reset synchronizer u_tbase.u_return_sync, reads low.

PRAM read under thread stores
  A host read that met a port-0 write of its word waited and was evaluated
  again in every cycle, so threads storing the word in consecutive cycles
  held it off without a bound. The bridge now takes the word that the store
  writes (pr_wr_data, always a whole-word thread ST while a host read waits)
  and completes one cycle later than an unhindered read.

Release 1.0's bridge
  Release 1.0's bridge synchronized the hresetn port, which releases three
  HCLK edges before the slave's synchronous copy, so set requests raised in
  the last cycles of the slave's reset were kept. Release 1.1's change (the
  bridge takes the slave's synchronous copy) is now part of rtl/, and no
  configuration that the project builds lacks it.

Bench
-----

Each test fails on the RTL before the repair and passes after it, at 12.658
ns and, with the 90 MHz slave, at 11.111 ns (release 1.0's RTL has no 90 MHz
slave). Sign-off allows twelve bench runs and no reference into the design,
so the new tests run inside existing runs, and the late-valid test under a
top of its own (tests/timebase/tb_valid_skew.sv, ``make skew-test``).

=====================  ====================  ===========================================================================================
Test (run)             RTL it fails on       What it printed there
=====================  ====================  ===========================================================================================
core reset pulse       before the repair     ``OKAY but PRAM[627] reads 0x2faa7248, expected 0x03449781``; ``PRAM[625] read: OKAY with 0x00000000``
(reset_core)
time base after core   before the repair     ``core reset of 2 cycles after TBCTRL load 2: time moved from 0x00001e to 0x00002c in 200 core cycles``
reset (reset_core)
late valid flag        before the repair     ``STATUS of channel 0 after the restart ... expected 0x00000010 got 0x00000816``; ``ch_out[0] changed at the restart``
(skew-test)
store collision        before the repair     ``6 threads storing: read 0 of PRAM[40] took 326 HCLK cycles, bound 9`` (longest 338, 491, 635 at 6, 9, 12 threads)
(host)
request flags          release 1.0           ``channel 2 wrote OUTCTL at release -2, IRQ_STATUS 0xfffe6a8c DMA_STATUS 0xfffe6a8c``
(reset_host_release)
=====================  ====================  ===========================================================================================

On the repaired RTL: 245 pulses met their transfer, 205 ended ERROR and 40
OKAY with the access done; the longest PRAM read under stores took 6 HCLK
cycles; the late-valid run put 10 of 16 core edges inside the 3 ns skew, and
fails without its top (0 of 16). ``make bench``: 12 of 12 runs pass.

Weaknesses of the tests: the late-valid top names u_tbase.valid and
u_tsync.valid, and keeps its force to the end of the run; LOADING after a
core reset is read only while a load waits, since with a small PRE the
cleared setting is taken before the first read can come; a TBCTRL write
right after a core reset can wait through two boundaries of the old
prescaler (about 25 us at PRE 255).

Layouts
-------

=====  ==============================================================================================  ==================
Run    What                                                                                            Result
=====  ==============================================================================================  ==================
R13a   flow on an outline sized from the new netlist, two ECO rounds, capture hold and scan enable     die 2781.16 um wide, not the frozen 2778.4; sign-off (antenna, electrical) read code banks 0 and 3 din0[20] at 428.6 against 400 and two antenna-load cells at 1.615 ns of slew
       stages
R13b   R13a with the 90 MHz grade's last round before the capture hold stage                           the round stopped at a port in the slew report, then at a pin of a cell it had removed; mended; the route's own antenna cure put a load gate back on the same net (1.615 ns)
R13c   the last round with the route's bridges for antennas                                            antenna, electrical and slack passed; still the wrong outline
R13d   R13c on the frozen outline (flow/config.mk)                                                      project clock report: CORE_CLK 3.898 ns at ss, over 3.8, at register bank A, whose branch split in the upper row and ran 1.1 mm back
R13e   SRAM clock branches split north and south of each tap                                           3.810 ns, at code bank 0's clk1: its branch 0.28 ns after the registers' mean at placement
R13    a late branch fed from the trunk ahead of its tap (3e0648b)                                      CORE_CLK 3.774 ns at ss, skew 0.46 ns, SCAN_CLK 3.845 ns; final DEF sha256 97c80928d8f1cce6...
R14    trunk driver and taps as clkinv_16, CORE_CLK multiplexer as mux2_8 (27f84bd)                     CORE_CLK 3.540 ns at ss, skew 0.53 ns, SCAN_CLK 3.609 ns; final DEF sha256 7052101a9a64b8ff...
G9     the grade's flow, its three ECO rounds (the last one as in R13c) and the scan enable stage      final DEF sha256 2fd8f8a9dba9eca2...
=====  ==============================================================================================  ==================

R13's rounds: the second started at +0.705 ns setup and +0.146 ns hold
(shift) with no slew miss; the last round found no antenna reading and no
load cell over the limit; the capture hold stage found every first stage
met (worst +0.125 ns at ff before R13e, 0 cells); the scan enable stage
added 17 trunk buffers and one repeater. G9's rounds changed 28, 198 and 1
cells, and its scan enable stage 22.

SCAN_CLK insertion on R13
-------------------------

The project's clock report on R13 (``make clock-report CLOCK_MODES="func
shift capture" CLOCK_DEF_FILE=build/r14/final.def CLOCK_OUT_DIR=build/r14``)
read SCAN_CLK's latest register in shift and capture at 3.845 ns at ss,
against the plan's 3.8 ns, so ``make r14-checks`` failed::

  func    CORE_CLK  ss         3.314     3.774       3.8     0.460 pass
  shift   SCAN_CLK  ss         3.384     3.845       3.8     0.461 FAIL

scan_clk reaches the registers through the scan input of the CORE_CLK
multiplexer and then the CORE_CLK tree. The scan side carries 70 ps more
than the functional side (A1 at 0.085 ns with 0.118 ns of slew, against
A0 at 0.037 ns, since the port also drives the scan input buffer over a
longer wire), and the tree itself was late. Tracing the latest register
back at ss on R13: the clkbuf_16 trunk driver took 0.68 ns on the 0.58 pF
trunk and left 0.91 to 0.96 ns of slew at the three taps, and each tap then
took 0.72 to 0.81 ns. The scan side alone could give back about 25 ps
(a smaller scan input buffer beside the multiplexer), because the port
wire and the multiplexer's input stay. We therefore took the 90 MHz grade's
trunk: driver and taps as clkinv_16 (two inversions, so the taps keep the
clock's polarity), and the CORE_CLK multiplexer as mux2_8 against the
inverter's 0.04 pF of input. The late SRAM branch that R13 feeds from the
trunk takes a clkinv_16 root there, since the trunk now carries the
inverted clock (flow/cts.tcl, flow/post_cts.tcl, 27f84bd). R14 is the new
layout from the tree onwards, with the same rounds and stages.

====================================  ==========  ==========
Clock report at ss                    R13         R14
====================================  ==========  ==========
CORE_CLK latest register, skew        3.774 ns    3.540 ns, 0.530 ns
HCLK latest register                  3.212 ns    2.995 ns
TBCLK latest register                 2.805 ns    2.803 ns
SCAN_CLK latest register, shift       3.845 ns    3.609 ns
SCAN_CLK latest register, capture     3.845 ns    3.609 ns
====================================  ==========  ==========

In R14 the taps see 0.75 to 0.85 ns of slew from the inverter, and tap 1,
which holds the latest registers, switches at 1.78 ns against 1.93 ns. HCLK
and TBCLK follow CORE_CLK's new mean through their root delays, and the
TBCLK multiplexer's scan input takes one clock buffer instead of three.
R14's two rounds changed 110 and 20 cells, the last round 1, the capture
hold stage none (every first stage met), and the scan enable stage added
17 trunk buffers and one repeater. ``make
r14-layout`` in a clean clone of 27f84bd with build/ empty gave the same
final DEF (7052101a...). R13 builds at f187d6f.

Sign-off
--------

The whole runs used ``signoff run CONFIG -j 8 --record`` in the working
tree: S12 on R14 (build files of 27f84bd), S11 on G9 (build files of
01bd31c; no file that G9 reads changed up to 27f84bd but the bench list in
design.json and the 79 MHz flow's scripts, which the grade does not run).
S10 on R13 is superseded by S12::

  S12  SIGNOFF PASS detmold_tpu_1_4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
       drc 3 of 3 (2795 s), lvs 11 of 11, slack 63 of 63, electrical 28 of 28, mutants 2 of 2
  S11  SIGNOFF PASS detmold_tpu_90_2_2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
       drc 3 of 3 (2440 s), lvs 11 of 11, slack 63 of 63, electrical 28 of 28, mutants 2 of 2

=============================  ==================  ==================  ==================
Figure                         S10, R13            S12, R14            S11, G9 (90 MHz)
=============================  ==================  ==================  ==================
setup at ss, func / shift      +0.687 / +0.705 ns  +0.505 / +0.688 ns  +0.963 / +7.253 ns
setup at ss, capture           +19.597 ns          +19.084 ns          +19.729 ns
hold at ff, func / shift       +0.102 / +0.146 ns  +0.112 / +0.132 ns  +0.097 / +0.130 ns
hold at ff, capture            +0.053 ns           +0.062 ns           +0.036 ns
CORE_CLK mean at ss            3.578 ns            3.330 ns            3.207 ns
clock-pin slew at tt           136 ps              128 ps              136 ps
IR drop (estimate)             0.24%, 4.3 mV       0.24%, 4.3 mV       0.25%, 4.5 mV
power (estimate)               117.5 mW            117.8 mW            125.3 mW
cells synthesized / placed     28,912 / 36,377     28,912 / 36,473     31,305 / 38,124
lines / branches covered       99.8% / 97.0%       99.8% / 97.0%       99.8% / 97.1%
mutants / control mutants      93.3% / 95%         93.3% / 95%         93.3% / 100%
=============================  ==================  ==================  ==================

S12's worst func setup item is the core reset's recovery check from its
synchronizer's third stage (u_clocks.u_core_rst.stage3, beside the clock
pins) to channel 31's entry registers at the east end, +0.505 ns at ss. In
S10 the same check at channel 24 was the worst, at +0.687 ns. The reset's
buffer tree comes from the repair of each layout, and on R14 its path is
0.12 ns longer, while the launching and capturing clocks both came 0.16 ns
earlier.

Project checks (make r14-checks on R14 and make g22-checks on G9): late-valid
run PASS (10 of 16 trials in the skew) at 12.658 and 11.111 ns; scan enable
trees 0.823 and 0.906 ns at ss; clock report CORE_CLK 3.540 and 3.399 ns
at ss and SCAN_CLK 3.609 and 3.511 ns, every clock within its insertion
limit (3.8 ns, TBCLK 3.0 ns) and every domain within 0.7 ns of skew;
hold-fix share 0.22% and 0.29%; X check, scan shift through the 16 chains,
scan capture at 69 first stages (with its three planted failures), size
and equivalence passed.

Hand-off views: in a clean clone of 27f84bd with build/ empty, ``make
r14-layout`` and ``make g22-layout`` rebuilt R14 and G9 byte for byte
(7052101a..., 2fd8f8a9...), and ``make r14-views`` and ``make g22-views``
wrote and checked 13 of 13 files each. compare.txt reads the models 0.079 ns
(1.4, ch_out[12]) and 0.078 ns (2.2, ch_oe[1]) pessimistic on the output
paths at ss, about the block's clock reconvergence credit, and equal to the
block on the input paths.

A first S11 on G9, with the new tests as five runs of their own, failed
sign-off's design check (17 runs against 12, and three references from the
bench into the design); it was stopped, the tests were folded into existing
runs and the late-valid test moved under its own top. Two S10 starts, on
R13a and R13c, were stopped when their layouts were found wrong (outline,
then insertion).

Release run
-----------

In a clean clone of db7cd28 beside the lock, with build/ empty, ``make
signoff SIGNOFF_FLAGS=--release`` rebuilt synthesis and R14 (7052101a...),
and ``make g22-layout``, started beside it once synthesis had written the
macro views, rebuilt G9 (2fd8f8a9...), which the run then found up to date.
It took 145 minutes::

  SIGNOFF PASS detmold_tpu_1_4: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS detmold_tpu_90_2_2: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure of both runs but the simulator's run time equals that of S12
and S11. The project's checks passed after each level: the late-valid run,
the scan enable report, the clock report in three modes (CORE_CLK 3.540 and
3.399 ns, SCAN_CLK 3.609 and 3.511 ns at ss), hold, X, scan shift, scan
capture with its planted failures, size and equivalence.

Not done
--------

- Releases 1.0 to 1.3 and 2.0 to 2.1 were not signed off again; their files
  run at ac81713.
