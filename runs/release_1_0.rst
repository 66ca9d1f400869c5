Release 1.0
===========

The release layout is R6's (the frozen RTL with the flow scripts of
894f144), rebuilt byte for byte from the release commit. The release run is
``signoff run signoff/detmold_tpu.toml --release`` on that layout, with the
bench of the release commit (the two checks added for R6's surviving
mutants, and the lane checks corrected for memories that reset does not
clear).

It ran at commit 6e9a9bc in 33 minutes on 8 threads, with the DRC deck
last, and gave SIGNOFF PASS. Its figures lie within the record of R6
(runs/signoff.csv), which the record check compares.

::

  PASS  slack        45 of 45 items passed, 244 s
  PASS  clocks       13 of 13 items passed, 498 s
  PASS  electrical   19 of 19 items passed, 242 s
  PASS  gatesim      22 of 22 items passed, 506 s
  PASS  mutants      2 of 2 items passed, 892 s
          note: survivor 105 (control): rtl/tpu_ahb_slave.sv:171: the value after
          'IDLE, ERROR2: begin' stuck at 1 as the condition of 'IDLE, ERROR2: begin',
          in the logic of u_host.req_wmask
  PASS  lvs          11 of 11 items passed, 1194 s
  PASS  drc          3 of 3 items passed, 1984 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS detmold_tpu: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure (release run)
     - Value
   * - setup slack at ss, func and shift
     - +0.423 ns, +0.566 ns
   * - hold slack at ff, func and shift
     - +0.073 ns, +0.147 ns
   * - worst register clock-pin slew
     - 130 ps (tt)
   * - coverage, lines and branches
     - 99.5%, 96.3%
   * - mutants caught, all and control
     - 30 of 30, 19 of 20
   * - power on the workload run (estimate), static IR drop
     - 117.1 mW, 0.24% (4.3 mV)
   * - DRC, router violations
     - 0, 0

``make signoff`` in a clean checkout of a056a94, with the same design,
scripts and bench, built the layout again from synthesis (the same final
DEF) and gave SIGNOFF PASS with 29 checks passed (its lock check read N/A,
with no lock folder beside the clone), then passed the project's clock
report (CORE_CLK 3.69 ns, SCAN_CLK 3.77 ns and 0.35 ns of skew at ss),
hold report (0.31%), X check, scan shift through all 16 chains and size
report, in 50 minutes on 8 threads.

The one surviving mutant holds the slave's write-mask register open outside
IDLE and ERROR2. It cannot show at the ports: the slave starts a transfer
outside those states only while hreadyout is low, when AHB-Lite keeps every
master from starting one, or while the slave is in reset, which clears the
register on the next HCLK edge. A 40-cycle bounded comparison of the slave
with and without the mutant, with hready tied to hreadyout, found no
difference. It is counted as equivalent here, and the host run's
back-to-back lane checks stand beside it.

Hold fixing
-----------

Hold is repaired in three places, every time with margin at both
extraction corners:

* in the flow after the clock tree and after global routing, in func, with a
  0.1 ns margin against the placement and global-route estimates;
* in the first ECO round on the routed layout, in shift, with a 0.05 ns
  margin against sign-off's extraction at max and min RC;
* in the second ECO round, the same, against the first round's wires.

The project's hold report (scripts/hold_fix_report.tcl, ``make
hold-report``) sorts every hold cell by the endpoint that it serves. The
8% budget is a share of the standard-cell area without fill, tap and decap.

::

  class             cells   area_um2  share_%
  cross_domain      192.0      730.7     0.17
  macro_pin           0.0        0.0     0.00
  scan_shift          4.0       15.0     0.00
  other             133.0      569.3     0.13
  unattributed        0.0        0.0     0.00
  total               329     1315.0     0.31
  standard-cell area 424155.5 um2 without fill, tap and decap; limit 8.0 %
  delay cells in the clock tree, not counted: 0
  PASS hold_fix_report

.. list-table::
   :header-rows: 1

   * - Stage
     - Hold cells
     - Mode, corner of the miss
   * - flow, after the clock tree
     - 2
     - func
   * - flow, after global routing
     - 31
     - func
   * - ECO, first round
     - 282 (the repair reported 6 endpoints in violation)
     - shift, ff
   * - ECO, second round
     - 14
     - shift, ff

The report's verbose listing names the endpoints. Nearly all cross-domain
cells (187 of 192) sit in front of the request-line status registers
(u_irq.irq_status and u_irq.dma_status), which HCLK clocks and CORE_CLK's
request logic feeds. CORE_CLK's registers spread over 0.11 ns at ff around a
mean within 0.01 ns of HCLK's, so the short paths from its later registers
need delay there. The
other class is mostly the AHB-Lite inputs into the slave's registers
(req_addr, req_wdata, req_wmask, held_addr, the state and the IRQ and DMA
enables). Their minimum input delay is 0.0 ns against the mean clock
arrival, so a register whose clock comes later than the mean needs delay
at ff. The four scan-shift cells are on scan data pins. No cell went to a
macro pin: the SRAM clocks arrive at the registers' mean, and address and
data paths into the SRAMs keep at least +0.147 ns at ff.

Worst hold slack, sign-off, release layout (the same as R6's):

.. list-table::
   :header-rows: 1

   * - Mode
     - ss
     - tt
     - ff
   * - func
     - +0.292 ns (removal, time-base valid flag)
     - +0.134 ns (removal, time-base valid flag)
     - +0.073 ns (removal, time-base valid flag)
   * - shift
     - +0.437 ns
     - +0.224 ns
     - +0.147 ns

The worst func hold check is the removal of tb_rst_n's synchronized release
at the time-base valid flag. The worst plain hold in both modes is
u_pipe.wb_addr[4] into the bank SRAM's addr0[4] (+0.147 ns at ff), an
estimate because the SRAM has a typical view only.

Not checked: capture (scan_mode 1, scan_en 0), where the 37 first stages of
the TBCLK crossings would miss hold at ff and must be masked by the test
program, and the removal at the slave's held address-phase flag, which
sign-off does not see because hresetn is an asynchronous input (own
reading +0.026 ns at ff, see the integration notes).
