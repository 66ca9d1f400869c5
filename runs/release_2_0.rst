Release 2.0: the release run of both levels
===========================================

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of 6629dd0, with
build/ empty and the lock folder beside the clone, on 8 threads (4 for the
90 MHz grade's flow). The clone's ``make grade90-eco`` was started beside
it, 30 s after the release run began, so that the grade's layout was built
while release 1.2 was signed off; the release run's signoff-90 then found
the grade's layout up to date and went on to its sign-off. Both ran from the
same committed files into the same empty build folder.

Release 1.2 (79 MHz)
--------------------

The release run rebuilt R6 from synthesis, the release 1.1 ECO on it and
the release 1.2 stage, with the same final DEFs as before, byte for byte:

======================  ========================================================
Layout                  sha256 of the final DEF
======================  ========================================================
R6 (build/flow)         e740234f6b66b63e9de6e7a0caafc8910d3abce20f0c59d773d650741db4731f
release 1.1 (build/eco) f48a8dd44deb457b85c8e0d253a16f4291b87b84b0562a4f268d9b6fdb6df964
release 1.2 (eco12)     f48a8dd44deb457b85c8e0d253a16f4291b87b84b0562a4f268d9b6fdb6df964
======================  ========================================================

Its whole sign-off run under the release bars::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       6 of 6 items passed, 426 s
  PASS  slack        63 of 63 items passed, 508 s
  PASS  mutants      2 of 2 items passed, 993 s
  PASS  drc          3 of 3 items passed, 2184 s
  PASS  goals        17 of 17 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS detmold_tpu_1_2: 31 passed; not applicable: rebuilt, levels, faults

Every project check passed: the unchanged layout, the clock report
(CORE_CLK 3.690 ns and SCAN_CLK 3.771 ns at ss, as in R10), the hold report,
the X check, the scan shift, the scan capture with its planted fault caught,
the size report and equivalence with the 1.1 RTL. Releases 1.1 and 1.0 were
not signed off again in this clone; their layouts are the two DEFs above,
whose sign-off runs at 60ded8f gave SIGNOFF PASS.

90 MHz grade
------------

The clone's build of the grade (synthesis, the flow, the three ECO rounds
and the GDS, 40 minutes) wrote the final DEF of G6 byte for byte (sha256
59289e0a850471805a48a7d0ff179db02e6f28aa1f8c6bdf0e000a0db71ff8ff). Its
whole sign-off run under the release bars, the first whole run of G6
(out build/signoff/detmold_tpu_90 in the clone), took 45 minutes::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  bench        18 of 18 items passed, 131 s
  PASS  coverage     3 of 3 items passed, 274 s
  PASS  antenna      1 of 1 items passed, 598 s
  PASS  electrical   28 of 28 items passed, 604 s
  PASS  slack        63 of 63 items passed, 612 s
  PASS  mutants      2 of 2 items passed, 1042 s
  PASS  lvs          11 of 11 items passed, 1436 s
  PASS  drc          3 of 3 items passed, 2338 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS detmold_tpu_90: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared G6's figures with S5's, which runs/signoff.csv
held at 6629dd0 (setup +0.761 against +0.762 ns, hold +0.092 against
+0.092 ns, power 124.93 mW against 124.93 mW, cell area 448,130 against
448,101 um2).

Sign-off's rows of the grade:

=========================================  ==========================================================
Item                                       Figure
=========================================  ==========================================================
setup, func, ss                            +0.761 ns, u_bridge.addr_q[2] to u_events.chr_data[3]
channel output, func, ss                   +0.838 ns, oe_level of channel 10 to ch_oe[10]
setup, shift / capture, ss                 +7.462 / +19.500 ns
hold, func, ff                             +0.105 ns (haddr[7] to u_host.held_addr[7]); removal +0.093 ns
hold, shift / capture, ff                  +0.158 / +0.092 ns
slew at ss, every mode                     0 pins over; worst antload314/A 1.492 ns (at most 1.5)
clock-pin slew at tt                       132.29 ps (at most 150)
port skew at ss, CORE_CLK / HCLK           0.192 / 0.049 ns (at most 0.5 / 0.667)
antenna                                    0 nets break an antenna rule
IR drop, SRAMs at 8 mW (estimate)          0.252% VDD, 0.244% VSS (at most 3%)
power, workload run, tt (estimate)         124.9 mW
mutants                                    29 of 30 caught (survivor 31), control 20 of 20
coverage                                   99.8% of lines, 97.0% of branches
goals                                      issue rate 1000, pin latency 10 cycles, die 5.5428 mm2
=========================================  ==========================================================

Every project check of the grade then passed on the clone's layout: the
clock report (CORE_CLK 3.279 ns, skew 0.400 ns; SCAN_CLK 3.377 ns, skew
0.415 ns; HCLK 2.923 ns; TBCLK 2.789 ns at ss, in func, shift and capture),
the hold fix report by endpoint class::

  class             cells   area_um2  share_%
  cross_domain       28.0      250.2     0.06
  macro_pin           0.0        0.0     0.00
  scan_shift         21.2      168.9     0.04
  scan_capture        0.0        0.0     0.00
  other             226.8      984.7     0.22
  unattributed        0.0        0.0     0.00
  total               276     1403.8     0.31

the X check (400 samples, no unknown control output), the scan shift
through all 16 chains, the capture test at 69 first stages with its planted
fault caught, the size report and the equivalence of the final netlist with
the grade's RTL (EQUIVALENT).

``make signoff SIGNOFF_FLAGS=--release`` exited 0 after 111 minutes, both
levels SIGNOFF PASS under the release bars and every project check passed.

S6: the recorded whole run of G6
--------------------------------

After the release run, ``signoff run signoff/detmold_tpu_90.toml -j 8
--record`` on G6 in the working tree (c1dcdd5, the same final DEF) gave::

  SIGNOFF PASS detmold_tpu_90: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with the figures of the release run (setup +0.761 ns, hold +0.092 ns, power
124.93 mW, cell area 448,130 um2), which runs/signoff.csv now holds.
