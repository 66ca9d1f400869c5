C1: first clock trees
=====================

The designed CORE_CLK trunk (clkbuf_16 stages about 1 mm apart from the
west-edge clock pins to four taps) and leaf trees were built on a trial
placement of the P1 netlist. The project's clock report (placement wires,
derates off) gave:

.. list-table::
   :header-rows: 1

   * - Tree build
     - CORE_CLK ss, earliest to latest (ns)
     - skew ss (ns)
     - HCLK ss (ns)
     - TBCLK ss (ns)
   * - with a branch level, sdlclkp_1 and a buffer per gate
     - 3.97 to 6.69
     - 2.72
     - 3.88
     - 2.86
   * - without the branch level, sdlclkp_4, gates balanced by the tree builder
     - 4.44 to 5.62
     - 1.18
     - 3.74
     - 2.85

Both miss the 3.8 ns insertion and 0.7 ns skew of the specification. Each
clkbuf_16 trunk stage costs 0.35 to 0.55 ns at ss and the tap inputs arrive
at 2.0 ns; the leaf trees take 1.7 to 2.4 ns and the taps are uneven (one
tap had 1,312 sinks, the middle ones about 220), and the tree builder does
not balance separate tap nets against each other. HCLK and TBCLK were padded
only to their own limits, so in shift SCAN_CLK sees the gap between them and
CORE_CLK.

After the tree the flow's estimate showed no setup violation and hold at
+0.10 ns with 108 hold buffers (0.13% of area). Global routing overflowed by
55,297 tracks, with the hotspot in the channel between the two register
banks, whose ports face each other and which the placer packs with logic;
setup at global route was -1.52 ns on u_bridge.rdata_q, a path that the P1
fix has since removed. Detailed routing was not started.
