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

R3 sign-off excerpt
-------------------

The whole run took 39 minutes, 14 of them in the DRC deck.

::

  PASS  slack        45 of 45 items passed, 343 s
  FAIL  electrical   17 of 19 items passed, 337 s
          fail slew/func/ss_100C_1v60: 1 pins over; worst antload4/A 1.534 ns (at most 1.5)
  FAIL  clocks       11 of 13 items passed, 592 s
          fail slew/func/tt_025C_1v80: 154.29 ps (at most 150), u_events.u_chan[21].u_channel.flags[0]$_DFF_PP0_/CLK; 12 of 6414 pins over
  PASS  ir           2 of 2 items passed, 984 s
  PASS  lvs          11 of 11 items passed, 1479 s
  PASS  drc          3 of 3 items passed, 2309 s
  SIGNOFF FAIL detmold_tpu (not signed off): 27 passed; failed: clocks, electrical

.. list-table::
   :header-rows: 1

   * - Figure (R3, sign-off)
     - ss
     - tt
     - ff
   * - setup slack, func
     - +0.725 ns
     - +1.524 ns
     - +1.854 ns
   * - setup slack, shift
     - +0.825 ns
     - +1.624 ns
     - +1.954 ns
   * - hold slack, func
     - +0.309 ns
     - +0.144 ns
     - +0.079 ns
   * - hold slack, shift
     - +0.537 ns
     - +0.247 ns
     - +0.142 ns
   * - mean clock arrival CORE_CLK / HCLK / TBCLK
     - 3.75 / 3.52 / 2.76 ns
     - 2.05 / 1.92 / 1.50 ns
     - 1.34 / 1.27 / 0.99 ns

Power on the workload run is 117.5 mW, 96.4 mW of it the eight SRAMs at
the 8 mW each that the configuration states, so it is an estimate; static IR
drop is 0.24% (4.3 mV). Placed cells 36,499, cell area 424,451 um2,
utilization 47.1% with taps, wire length 4.34 m, DRC and router violations
0. The sign-off's own port-skew and clock figures passed in shift (port skew
0.97 ns against 1.5); the project's clock report, which holds every
register to 0.7 ns, still reads 1.21 ns of SCAN_CLK skew at ss.
