G5, S5 and G6: the 90 MHz grade closed
======================================

G5 is the grade's layout with all of its own hooks (G4's sources with the
reset tree's nets renamed), built from the committed files on a new machine:
synthesis, the flow on 4 threads and the two ECO rounds. S5 is the whole
sign-off run on it with ``--record``. G6 adds a third, last ECO round for
what S5 found, and is the grade's final layout. Figures are sign-off's at ss
with 5% OCV unless a corner or another tool is named; those that rest on the
SRAMs' typical-only view (paths at their pins, power, IR drop) are
estimates.

G5: the layout from the committed files
---------------------------------------

``make grade90-eco`` at 33550ae took 28 minutes from an empty build folder.
The flow's global routing read a worst slack of +0.67 ns and the func ECO
round +0.616 ns setup and +0.092 ns hold, G4's figures to the picosecond;
the shift round added 185 hold buffers (192 cells changed, 295 nets
rerouted) and routed without a violation.

S5: whole sign-off run
----------------------

``signoff run signoff/detmold_tpu_90.toml -j 8 --record`` on G5 took 57
minutes (drc 56 of them) and gave SIGNOFF FAIL with 27 checks passed and
two failed::

  FAIL  antenna      0 of 1 items passed, 634 s
          fail nets: 1 nets break an antenna rule: net35751 on met4 at
          u_code.g_bank[0].u_sram.u_macro/din0[10] (ratio 13846.00, at most 400.00)
  FAIL  electrical   25 of 28 items passed, 712 s
          fail slew/func/ss_100C_1v60: 4 pins over; worst antbuf43191/A 1.799 ns
          (at most 1.5), ANTENNA_190/DIODE 1.799 ns (at most 1.5)

The same four pins were over in shift and capture: antbuf43191/A and
ANTENNA_190/DIODE (1.799 ns, net42828), antload147/A (1.764 ns) and
de_read_bank_b_addr1_2/B1 (1.524 ns). Everything else passed: bench 18 of
18, coverage (99.8% of lines, 97.0% of branches), mutants (29 of 30 and 20
of 20 control), gatesim, equivalence, rtl, structure, crossings, grid,
placement, routing, drc, lvs, parasitics, corners, clocks, sdc,
constrained, macros, slack 63 of 63, ir (0.252% VDD, 0.244% VSS) and the
goals (issue rate 1000, pin latency 10 cycles, die 5.5428 mm2). Figures:
setup +0.762 ns (u_bridge.addr_q[2] to u_events.chr_data[3]), hold +0.092
ns (capture, ff, ch_in[20] to its first stage), power 124.9 mW on the
workload run (estimate), 31,027 synthesized cells. The record check wrote
the 17 figures to runs/signoff.csv.

The surviving mutant is 31, rtl/tpu_channel.sv:377, bit 4 of ``~flag_clear``
stuck at 1 in u_events.u_chan[8].u_channel.flags: the write-one-to-clear of
TBRST in channel 8 is lost. No run of the locked bench clears TBRST in
channel 8 and reads it back; a STATUS read of channels 8 to 11 after the
clear in the reset_tb run would catch it. It stands in signoff/pending as a
listed miss.

Causes
~~~~~~

Antenna. The router's own check read no violation on G5. Both checkers read
the same DEF; OpenROAD's, which sign-off runs, gives code bank 0's pin a
component of via3 and met4 only, with that pin's 0.06 um2 of gate against
all 155 um2 of the net's met4 (a 518 um branch up the west edge to code
bank 3), and no diffusion. The router's check, and OpenROAD's for bank 3's
pin of the same net, count every gate of the net (ratio 304 against 3135).
On a copy of the DEF with the via3 and its met3 moved 0.48 um down, out of
the pin shape, OpenROAD's check reads bank 0's pin at 304 against 3135 and
passes. So the checker takes a pin whose lowest via lies inside the pin
shape as the start of its own component. S1 (G1's layout) failed on two
such pins of the same macro.

Slew. net42828 is a scan data net (from load_slew43731, which the shift
round's slew repair placed beside the driver, to an antenna repeater at
u_chan[19]'s first stage, 1.3 mm east) whose route runs north round the
register banks' tops up to y = 946 um (0.534 pF); the repair could not place
a buffer along it, since all signal layers are closed over the SRAMs
(EST-0332 in its log). In func the router's timer reads that pin at 0.98 ns, since scan_en
at 0 leaves its path untimed, and only shift shows the 1.80 ns. antload147
is an antenna-load gate that the flow's antenna repair put on the code
store's addr1[1] net, which runs 2.4 mm to six SRAMs. de_read_bank_b's
input lies 1.6 mm from its driver at the end of the designed DE read net.

The last ECO round
------------------

grade90/eco_last.tcl runs on the shift round's database with a fresh
extraction at ss and OpenROAD's antenna report of the same layout. It puts a
buffer beside each SRAM pin that the report reads over the ratio, so that
pin's net is a short stub under either reading. It reads slew in func and
again with scan_mode and scan_en at 1, and gives each standard-cell pin
over 1.5 ns a buffer for its far loads on the net's routed wire, about as
far from the driver as from them. A far end of antenna-load cells alone is
removed instead. Detailed routing is capped at 24 iterations and 300 s a
start and retried on the nets named in the violations left, and antennas
are repaired with diodes alone. make then rejects the final DEF if
OpenROAD's antenna check finds a violation on it; on G5's final DEF the same
check reads one net and one pin, so it fails as it must.

The round was tried on G5's database with S5's extraction before it went
into make:

.. list-table::
   :header-rows: 1

   * - Try
     - What changed
     - Result
   * - 1
     - slew limit 1.2 ns at every pin
     - the SRAM pins taken too (180 misses, which sign-off does not judge
       against that limit); stopped before routing
   * - 2
     - 1.45 ns at standard-cell pins, read with the scan pins freed;
       antenna-load gates moved beside their drivers, then to half their
       branch
     - the scan enable tree's 27 branches taken, which are constant in
       every mode and which sign-off does not judge; 39 cells and 40 nets;
       detailed routing restarted between 2 and 51 violations at the
       north-west corner of register bank A, global routing's 130% spot;
       stopped
   * - 3
     - 1.5 ns, the scan enable tree left as built
     - the designed strip's ch_oe[10] net taken (1.69 ns in this tool,
       under 1.5 ns in S5); 5 cells and 9 nets; 9 violations left at the
       same corner; stopped
   * - 4
     - the strip left as built; buffers on the straight L path
       (net42828's at (1302.5, 586.2) um)
     - 4 cells and 7 nets; routing restarted between 2 and 19 violations
       at the same corner for 15 minutes, also capped and retried on the
       violating nets, with the new nets routed first, or with that buffer
       moved north to (1302, 660) um; without net42828's buffer the round
       routed clean in 2 minutes
   * - 5
     - buffers on the routed wire (net42828's at (1297.9, 945.9) um, on
       its northern detour); antload147 moved to half its branch
     - routed clean in 2 minutes; ``signoff run ... --only
       antenna,electrical,slack`` (out build/signoff/g90_t1): antenna and
       slack passed, electrical failed on ANTENNA_104/DIODE at 1.702 ns,
       a diode that the rerouted addr1[1] net took at its far end, and on
       antload147/A at 1.523 ns
   * - 6
     - antenna-load cells at a slow far end removed, their net's wires
       kept
     - G6

G6: the final layout
--------------------

``make grade90-eco`` at 75e608f rebuilt the three rounds from G5's routed
database (the flow's stages were unchanged, so make was told not to remake
6_final.odb). The last round read two slew misses in func (antload147/A,
de_read_bank_b_addr1_2/B1) and two more with scan enabled (antbuf43191/A,
ANTENNA_190/DIODE), and one antenna pin::

  [INFO FLW-0068] antenna-load cell antload147 of net35626 removed, its input over the slew limit
  [INFO FLW-0070] buffer at (989.7, 992.0) um, half the branch of de_read_pin_20_out to 1 far loads from de_read_bank_b_addr1_2/B1
  [INFO FLW-0070] buffer at (1297.9, 945.9) um, half the branch of net42828 to 2 far loads from antbuf43191/A
  [INFO FLW-0065] buffer beside u_code.g_bank\[0\].u_sram.u_macro/din0[10] for its antenna reading
  [INFO FLW-0060] 3 cells new or changed, 6 nets rerouted

Detailed routing ended with no violation, and both antenna checks read none
(the router's, and OpenROAD's on the final DEF). ``signoff run ... --only
antenna,electrical,slack,routing`` on G6 (out build/signoff/g90_t2):

.. list-table::
   :header-rows: 1

   * - Check
     - S5 (G5)
     - G6
   * - antenna
     - fail, 1 net (ratio 13846 against 400)
     - pass
   * - electrical, slew at ss
     - 4 pins over, worst 1.799 ns
     - 28 of 28 items passed
   * - slack, setup at ss
     - +0.762 ns
     - +0.761 ns
   * - slack, hold (worst mode and corner)
     - +0.092 ns
     - +0.092 ns
   * - routing
     - pass
     - pass

The project's own checks on G6 (``make grade90-checks``) passed: clock
report (CORE_CLK 3.279 ns, skew 0.400 ns; SCAN_CLK 3.377 ns, skew 0.415 ns;
HCLK 2.923 ns; TBCLK 2.789 ns; all at ss, in func, shift and capture), hold
fix share 0.31% (cross-domain 0.06, macro pin 0.00, scan shift 0.04, scan
capture 0.00, other 0.22), X check, scan shift through all 16 chains,
capture at 69 first stages (and the planted fault caught), size (37,866
standard cells placed, 45.2% starting utilization, 1.399:1) and equivalence
of G6's netlist with the grade's RTL (the equivalence checker, see tools/, EQUIVALENT).

Repeatability: the release run's clone built the grade from synthesis
through the three ECO rounds (``make grade90-eco`` at 6629dd0, 40 minutes
beside release 1.2's sign-off) and wrote the same final DEF as G6, byte for
byte (sha256 59289e0a850471805a48a7d0ff179db02e6f28aa1f8c6bdf0e000a0db71ff8ff),
although G6 itself reused G5's routed database.
