P3: placement without the design-wide slew limit
================================================

P2 placed 49,370 standard cells (taps aside) from a netlist of 30,739
scan-inserted cells. The placement logs showed where the rest came from:
timing-driven global placement spent +28.6% of cell area on buffers and
sizes, and repair_design then found 2,088 slew and 508 capacitance
violations and inserted 3,160 buffers in 2,650 nets.

::

  [INFO GPL-0107] Timing-driven: repair_design delta area: 109453.726 um^2 (+28.78%)
  [INFO RSZ-0034] Found 2088 slew violations.
  [INFO RSZ-0038] Inserted 3160 buffers in 2650 nets.

Diagnosis: the SDC set a 0.5 ns max transition on the whole design, only to
hold the SRAM address and mask pins, because an SDC limit cannot name pins.
At ss_100C_1v60 most sky130 nets of any length exceed 0.5 ns, so the limit
buffered the whole design. Keeping the timing-driven repairs below an
overflow of 0.2 (GPL_KEEP_OVERFLOW) changed nothing (+28.6%), which ruled
out early spreading as the cause.

Fix: the SDC limit is gone. The run-time copy of the SRAM Liberty drops the
0.04 ns limit that no cell meets, and its default of 0.5 ns then holds those
pins as it holds the macro's other inputs; the standard cells keep their own
library limits. scan_in also gets case analysis 0 in the functional mode: an
input delay on the core clock had made a false 9 ns miss into the first scan
pin of the TBCLK chain.

.. list-table::
   :header-rows: 1

   * - Figure
     - P2
     - P3
   * - synthesized cells
     - 30,400
     - 28,570
   * - timing-driven placement area
     - +32.6%
     - +10.7%
   * - repair_design buffers
     - 3,160
     - 578
   * - placed standard cells (taps aside)
     - 49,370
     - 35,074
   * - WNS after placement repair
     - +0.97 ns
     - +0.98 ns

P3 ran on the outline of P2 (starting utilization 44.8% instead of 45%);
the flow recomputes the outline from each netlist.
