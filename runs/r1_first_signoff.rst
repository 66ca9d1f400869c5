R1: first routed layout and whole sign-off
==========================================

The P3 netlist was taken through clock trees, routing and the final views
(flow of commit c964748: trees built from the clock sources with a separate
SRAM branch, placement density 0.35, SRAM gaps of 120 um and a bank gap of
300 um), and the whole sign-off ran on it in both modes at every corner.
The run took 45 minutes, 26 of them in the DRC deck.

::

  SIGNOFF FAIL detmold_tpu (not signed off): 25 passed; failed: crossings,
  slack, clocks, electrical, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, ss / tt / ff
     - +1.237 / +1.834 / +2.063 ns
   * - hold slack, func, ss / tt / ff
     - +0.359 / +0.178 / +0.094 ns
   * - hold slack, shift, ss / tt / ff
     - -1.024 / -0.699 / -0.509 ns
   * - clock arrival CORE_CLK / HCLK / TBCLK, ss
     - 4.52 / 3.46 / 2.76 ns
   * - placed cells, cell area
     - 54,060, 566,451 um2
   * - power, workload run (SRAMs at 8 mW each)
     - 119.5 mW (estimate)
   * - static IR drop
     - 0.25% (4.4 mV)
   * - DRC, LVS, antennas, router violations
     - 0, clean, 0, 0
   * - coverage, lines / branches
     - 99.5% / 96.3%
   * - mutants caught, all / control
     - 96.7% / 95%

The failures and what followed:

* crossings: 293 CORE_CLK to HCLK crossings had no entry. The two clocks keep
  a fixed phase, which the configuration now states (related_clocks).
* electrical: the 32 scan ports met logic without a buffer. The stitch now
  buffers each one.
* slack: in shift, hold missed at the functional D pins of the TBCLK crossing
  first stages (-1.024 ns at ss), which capture nothing while scan_en selects
  the scan input; shift.sdc now leaves them out of hold checks, with that
  reason. Hold also missed at the functional outputs and one scan data pin in
  shift, because the flow repaired hold in func alone; a scripted ECO round
  with the shift constraints now repairs it (204 delay cells; shift hold
  +0.113 ns at ff on this layout).
* clocks: port skew in shift was 1.68 ns against 1.5, because the TBCLK
  tree arrived 1.7 ns before SCAN_CLK's mean through the CORE_CLK tree. The
  trees were rebuilt (run R2).
* record: runs/signoff.csv did not exist yet.

Placed cells had grown from 35,074 (P3) to 54,060: at density 0.35 the
timing-driven placement buffered at its intermediate positions (+40% of cell
area). It now leaves that to the repair after placement (34,296 cells placed
in a trial at the same density).
