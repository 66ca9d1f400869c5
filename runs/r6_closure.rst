R6: shorter clock trees and an ECO on sign-off's parasitics
===========================================================

R6 is the frozen RTL (242e651) rebuilt from synthesis with the flow scripts
of 894f144, on 8 threads, in 8 minutes from synthesis to the ECO'd GDS. Its
whole sign-off run gave SIGNOFF PASS (29 checks passed, 45 minutes), and its
figures are in runs/signoff.csv. R3 missed on four classes, which are taken
here one by one. Figures named "own" come from the project's clock report;
the rest are sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - R3
     - R6
   * - CORE_CLK insertion at ss, latest register (own)
     - 3.97 ns
     - 3.69 ns
   * - CORE_CLK skew at ss (own)
     - 0.45 ns
     - 0.35 ns
   * - SCAN_CLK insertion and skew in shift at ss (own)
     - 4.20 ns, 1.21 ns
     - 3.77 ns, 0.35 ns
   * - TBCLK and HCLK insertion at ss (own)
     - 2.77 ns, 3.53 ns
     - 2.79 ns, 3.46 ns
   * - register clock-pin slew, worst at tt
     - 154 ps on 12 pins
     - 130 ps
   * - pins over 1.5 ns of slew at ss
     - 1 (antload4, 1.534 ns)
     - 0
   * - setup slack at ss, func and shift
     - +0.725 ns, +0.825 ns
     - +0.423 ns, +0.566 ns
   * - hold slack at ff, func and shift
     - +0.079 ns, +0.142 ns
     - +0.073 ns, +0.147 ns
   * - hold-fix cells, share of cell area (own)
     - 0.26%
     - 0.31%
   * - placed standard cells
     - 36,499
     - 36,565
   * - power on the workload run (estimate), IR drop
     - 117.5 mW, 0.24%
     - 117.1 mW, 0.24%

CORE_CLK insertion
------------------

The latest register's clock path at ss, stage by stage, from the own clock
report's extraction (arrival at each cell's input):

.. list-table::
   :header-rows: 1

   * - Stage
     - R3 (rebuilt)
     - R6
   * - clock multiplexer output
     - 0.35 ns
     - 0.33 ns
   * - trunk driver to tap input (slew there)
     - 1.16 ns (0.82 ns)
     - 1.15 ns (0.85 ns)
   * - tap
     - 1.82 ns
     - 1.84 ns
   * - first tree level
     - 2.30 ns
     - removed
   * - second tree level
     - 2.81 ns
     - 2.31 ns
   * - leaf to clock gate
     - 3.24 ns
     - 2.83 ns
   * - clock gate
     - 3.64 ns
     - 3.34 ns
   * - buffer behind the gate, at the flop
     - 3.97 ns
     - 3.69 ns

We first tried to sharpen the trunk edge. On the placed layout with the
tree builder below the taps (placement estimate at ss), a repeater 0.9 mm
out on the trunk cut the slew at the taps from 0.76 to 0.50 ns, but reached
them 0.30 ns later, so the registers came to 3.62 ns against 3.41 ns (3.71
ns with the repeater 1.2 mm out). One trunk driver for each tap made the
tree builder pad the near taps behind the multiplexer (3.76 against 3.67 ns
in the estimate before the leaf change). The trunk net has 0.48 pF of
extracted wire, and a clkbuf_16 at ss adds about 1 ns for each pF, so a
second stage costs more than the slow edge. The trunk stays a single stage.

The time went below the taps instead. Every tap had five or six buffer
levels under it with the tree builder's own clustering. Leaves of up to 30
sinks within 150 um took out one level, and the leaves got stronger
(routed clock-pin slew at tt fell from 154 to 130 ps). The SRAM clock branch
then became the latest arrival, because from one root beside the
multiplexer it crossed 4 mm to the clk1 pins on the north faces of the
upper row (3.6 ns at ss in the estimate). Each SRAM pin now hangs on a
clkbuf_16 beside its nearest tap, and the three branches are padded at
their roots to the registers' mean. The routed CORE_CLK insertion at ss is
3.69 ns against the 3.8 ns limit. The plan's aim of 3.0 to 3.4 ns is not
reached: the trunk, tap, gate and buffer behind it take 2.2 ns of the 3.69
ns on their own.

Clock-pin slew at tt
--------------------

All 12 register clock pins over 150 ps at tt in R3 hung on one leaf,
clkbuf_leaf_19_core_clock_tap_1 (a clkbuf_16 at 1447, 713 um), whose 12
flops spread over 247 x 112 um: 0.109 pF of wire and 0.03 pF of pins, 154 ps
at the far flops (own extraction at tt, no derate). The tree builder had
filled that cluster by count alone. With leaves of up to 30 sinks within
150 um no leaf spans such a distance, and the worst register clock pin in
R6 reads 130 ps at tt in sign-off, so no ECO stage was needed for it.

SCAN_CLK in shift
-----------------

TBCLK stays under 3.0 ns in func, so in shift its tree was 1.2 ns short of
CORE_CLK's. The scan input of the TBCLK multiplexer now has three clkbuf_2
(0.16 ns each at ss) for the difference below the multiplexers, less the
scan input buffer. The CORE_CLK multiplexer takes scan_clk from the port
itself, so that the deepest tree does not carry that buffer's 0.17 ns.
Routed, SCAN_CLK arrives within 0.35 ns at ss over all three trees, at 3.77
ns at the latest, and TBCLK keeps 2.79 ns in func. Shift hold at ss, tt and
ff passes in sign-off (+0.437, +0.224 and +0.147 ns), the scan ports and
the crossing links of the chains included.

Antenna-load slew and the ECO's parasitics
------------------------------------------

The six pins over 1.5 ns in the first R6 build (worst antload117/A at 1.569
ns) were antenna-load gates on long nets into the bank SRAMs' south pins,
left by the router's antenna repair. The ECO read the same pins at 0.07 ns.
Read against sign-off's own SPEF, the ECO's timer gave 1.572 ns, so the
timers agree, and the gap was the router's extraction, which gave those
nets no wire capacitance (0 fF against 0.33 pF). Each ECO round now writes
the layout as DEF, extracts it as sign-off does (the same rules and cut
resistances), repairs against that, and prints its reading. The second
round sees the first one's wires and antenna gates.

.. list-table::
   :header-rows: 1

   * - Reading on the ECO'd layout
     - ECO, second round (shift)
     - sign-off (shift)
   * - worst setup slack at ss
     - +0.566 ns
     - +0.566 ns
   * - worst hold slack at ff
     - +0.147 ns
     - +0.147 ns
   * - pins over 1.5 ns of slew at ss
     - 3 before its repair (one net, 1.598 ns)
     - 0

The ECO's timer agrees with sign-off to the picosecond on setup and hold
once it reads sign-off's extraction. The second round starts from the
first round's layout and its repair resized the one driver left, so its
slew figure is before that change. No third round checks it: sign-off is
that check.

Event unit against its pins
---------------------------

The event unit stays at the east end of the logic band, 450 to 500 um short
of the channel pins. Its ports keep 1.59 ns of setup slack at ss (ch_out
and ch_oe against the 6.3 ns external budget), and the worst ch_in path
takes 3.1 ns against its 12.6 ns bound. The reasons are in the plan's
floorplan section.

Sign-off excerpt
----------------

::

  PASS  electrical   19 of 19 items passed, 326 s
  PASS  slack        45 of 45 items passed
  PASS  clocks
  PASS  mutants      2 of 2 items passed, 1194 s
          note: survivor 26 (all): rtl/tpu_channel.sv:387: ...
          note: survivor 105 (control): rtl/tpu_ahb_slave.sv:171: ...
  PASS  lvs          11 of 11 items passed, 1633 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS detmold_tpu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Not checked here: capture (scan_mode 1, scan_en 0) is timed in no mode, and
hresetn is treated as asynchronous at the slave's held address-phase flag
and at hreadyout, so the removal check there is not made. Both came from
the constraints review in the integration notes. The two surviving mutants
got new bench checks after this run.

R7: hresetn as a bus input, not kept
------------------------------------

R7 timed hresetn as an HCLK bus input (11.4 ns and 0.0 ns) and kept the
asynchronous bound only at its two synchronizers, rebuilt from synthesis.
Sign-off's constraint, slack, clock and crossing checks on it gave:

::

  FAIL  sdc          23 of 25 items passed, 318 s
          fail input_delay/func: hresetn: no [[timing.port]] gives input_ns (the SDC has [0, 11.4] ns against the mean clock arrival at ss_100C_1v60)
          fail limits/func: set_max_delay: 24 (at most 12.6)
  PASS  slack        45 of 45 items passed, 198 s

The bound into the synchronizers counts the 11.4 ns bus budget, so it could
not stay within the specification's 12.6 ns, and the specification gives
hresetn no port budget. The new netlist also moved the clock tree: the own
clock report read CORE_CLK at 3.90 ns at ss (skew 0.42 ns), with the latest
register behind two extra buffer stages at the south edge of the middle
tap's region. The constraints went back to R6's, and the removal at the
flag stays open with R6's own reading (+0.034 ns at ss, +0.026 ns at ff).
A rebuild with R6's constraints gave R6's layout again.
