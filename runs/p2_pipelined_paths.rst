P2: placement after pipelining
==============================

The netlist after the fixes of P1 (30,400 cells, 6,414 flops, 332,229 um2)
was placed with routability-driven placement at a density of 0.55 and a soft
blockage over the SRAM half, then repaired.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Worst path
   * - after detailed placement
     - -0.32
     - -0.32
     - u_pram.g_bank[1] dout1[7] to u_pram.p1_rdata[7]
   * - after placement repair
     - +0.97
     - 0
     - hresetn to hreadyout

Utilization after placement was 47.5% (taps excluded) on a core of
2765 x 1977 um. A global-route probe on this placement left 1,338 gcell
edges over capacity by 3,049 tracks with layer adjustments of 0.3, 0.25, 0.1
and 0.1 on met1 to met4; adjustments of 0.45, 0.35 and 0.1 had overflowed by
about 46,000 tracks. Early sign-off of the placed layout failed only on
scan_in having no input delay in the functional mode, which the
constraints now give.

Not run on this placement: clock trees, routing, hold.
