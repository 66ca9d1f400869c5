R2 and R3: hand-placed trunk, shift-mode ECO, second and third sign-off runs
============================================================================

R2 rebuilt the layout from the floorplan with the placement that no longer
buffers at intermediate positions, buffered scan ports, the hand-placed
CORE_CLK trunk (one clkbuf_16 beside the clock multiplexer driving three
taps), and the scripted hold ECO in shift after routing. R3 is the same flow
with the ECO also repairing slew and the scan port buffers kept from the
repairs. Both took about 7 minutes from floorplan to the ECO database on 8
threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - R1
     - R2
     - R3
   * - placed standard cells (no fill, tap, decap)
     - 54,060
     - 36,344
     - 36,499
   * - hold-fix cells, share of cell area
     - 0.22%
     - 0.25%
     - 0.26%
   * - CORE_CLK insertion at ss (own clock report)
     - 4.72 ns
     - 3.98 ns
     - 3.97 ns
   * - SCAN_CLK skew in shift at ss (own clock report)
     - 1.96 ns
     - 1.22 ns
     - 1.21 ns
   * - sign-off slack (setup and hold, both modes, three corners)
     - failed in shift
     - passed
     - passed
   * - sign-off clocks
     - port skew in shift 1.68 ns
     - passed
     - clock-pin slew at tt 154 ps on 12 of 6,414 pins
   * - sign-off electrical
     - 32 unbuffered scan ports
     - 11 pins over 1.5 ns slew, one unbuffered scan port
     - 1 pin at 1.534 ns slew

R2's electrical failures were antenna-load gates, which the router's antenna
repair leaves with an open output on long nets, seeing up to 1.70 ns of slew
at ss, and scan_in[0], whose buffer a repair had taken out. R3's ECO runs
repair_design, which cleared ten of the eleven; the last (antload4, 1.534
ns) read under 1.35 ns in the ECO's own parasitics. The scan port buffers
are now kept from the repairs. R2's sign-off run was stopped in its DRC step
once R3's layout was ready; every check before it had run.

R3's clock-pin slew at tt came from the tree builder's slew limit of 0.2 ns
at ss: after routing, 12 event-unit registers reached 154 ps at tt. Run R5
rebuilt the layout with a limit of 0.18 ns and a 15% slew margin in the
ECO's repair. The tree builder then added buffer levels: CORE_CLK came to
3.45 to 4.24 ns at ss (skew 0.79 ns) and SCAN_CLK's skew in shift to 1.48 ns
at ss and 0.83 ns at tt, worse than R3 on every figure, so neither change
was kept and no sign-off ran on R5. The next step is an ECO on R3's routed
database that upsizes the leaf buffers of those 12 registers and the driver
of the one antenna-load net, rather than a new tree.

The CORE_CLK insertion stays 0.17 ns over 3.8 ns at ss in every build since
the hand trunk; its limits are in signoff/pending.
