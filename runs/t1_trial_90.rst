T1: first trial of the 90 MHz grade, through global routing
===========================================================

T1 is release 1.1's RTL with release 1.2's constraints at CORE_CLK 11.111 ns
and HCLK 22.222 ns (TBCLK and SCAN_CLK at 50 ns), synthesized anew and laid
out by the project's flow and hooks in the 79 MHz outline (die 2778.4 x
1994.96 um, core 10.12 10.12 2768.28 1984.84) with the 79 MHz pin and macro
placement. The RTL is unchanged. It stops at global routing, so every figure
here comes from the global router's parasitics or from placement, and none
from an extraction. Commit: the sources of 322cdd4, with the rules that land with this record. The build runs
on 4 threads (``make grade90-grt``, ``grade90-timing``,
``grade90-clock-report``, ``grade90-early``). From synthesis to the
globally routed DEF takes about 3 minutes, and a second build from the same
commit wrote the same netlist, placed DEF and globally routed DEF, byte for
byte.

We wanted to know where the present design stands at 90 MHz, class by class,
before the grade's plan is fixed. The short answer: at global routing only
one setup endpoint fails in func, hresetn to hreadyout (-1.603 ns), and
only that one in shift (-0.090 ns). The CORE_CLK tree misses its 3.8 ns
limit (3.92 ns at ss), and the code store's read into the register banks
(DE) is likely at or below zero once routed, because the global router's
parasitics were 1.37 ns optimistic on that path in the 79 MHz build.

Sources and constraints
-----------------------

grade90/grade90.mk copies the RTL, bench, constraints and design.json into
build/grade90/src, applies the release 1.1 patches and release 1.2's shift
patch and capture mode, then applies grade90/clocks.sed.
That changes the two periods and every ``set_max_delay 12.6`` (three in
func, one in shift) to 11.1, a bound still below one core period, so the
existing reasons hold. The rule fails unless exactly those lines changed and
no 79 MHz figure is left; it was seen to fail with the bound's line taken
out of the substitution list. grade90/design_json.py writes the grade's
design.json with core_clk and hclk at 11.111 and 22.222 ns.

Synthesis and layout
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 79 MHz grade
     - T1
   * - synthesized cells, flops
     - 28,581, 6,414 (release 1.1 RTL)
     - 30,963, 6,414
   * - scan-inserted cells, area
     - 28,925, 362,106 um2 (R6)
     - 31,316, 368,674 um2
   * - starting utilization (own size report)
     - 45.1% (R6)
     - 45.2%
   * - placed standard cells
     - 36,565 (R6, routed, after the ECO)
     - 39,055 (global route)
   * - flow WNS: placement (ideal clocks), clock tree, global route
     - not recorded
     - -2.17, -1.68, -1.60 ns
   * - hold cells at the clock tree stage
     - 0.31% of cell area (R6, final)
     - 0.01%, and 80 more buffers at global route
   * - global route, over the adjusted capacity after the last repair
     - 40 tracks on 39 gcell edges (R6)
     - 92 tracks on 84 gcell edges, all with free tracks
   * - antenna faults left at global route
     - not recorded
     - 7 nets, 13 pins

Every hook ran unchanged on the new netlist: 6,414 flops swapped and
stitched into 16 chains of 77 to 431 flops, 239 cells in the southwest
region, 320 gated nets weighted, three taps, three SRAM branches, HCLK and
TBCLK padded at their roots (8 and 7 buffers) and three scan clock buffers
on the TBCLK side. Nothing had to be changed for the new netlist. The
repair after the tree (3,429 buffers inserted, 9,432 cells resized) left
one failing endpoint, hreadyout at -1.683 ns.

Reading the global router's figures
-----------------------------------

We ran the same timing script on R6's globally routed database (the 79 MHz
flow before its ECO rounds) and compared it with sign-off's slack on the
release 1.1 layout (R8, ss, func, 79 MHz).

.. list-table::
   :header-rows: 1

   * - Path
     - R6, global route
     - sign-off, release 1.1
   * - code store dout0 to bank B addr1 (DE read)
     - +1.789 ns
     - +0.423 ns
   * - op_instr or op_tid to u_events.rd_data
     - +0.623 ns
     - +0.598 ns
   * - u_bridge.addr_q to u_events.chr_data
     - +0.772 ns
     - +0.663 ns
   * - out_level to ch_out
     - +0.994 ns
     - +1.59 ns (R6)
   * - CORE_CLK latest register at ss (derates off)
     - 3.680 ns
     - 3.69 ns (own clock report)

Register-to-register logic agrees within about 0.1 ns and the tree within
0.01 ns, and the channel outputs read 0.6 ns worse at global route than in
sign-off. The long net into the bank's address pin goes the other way:
sign-off reads 1.37 ns worse, mostly because a buf_4 (1.30 ns) was
added on that net after global routing, which the estimate cannot see. We take
the global route figures as they are for logic paths and apply that offset
to the SRAM pin paths, as an estimate.

Path classes in func
--------------------

Slow corner, the mode's derates and uncertainty, propagated trees, global
route parasitics (grade90/trial_timing.tcl). Data delay counts from the
launching clock pin, so clock-to-output is in the logic share. Buffers are
the buf and inv cells on the path, nearly all of them repair's repeaters,
and wire is the RC delay of the nets.

.. list-table::
   :header-rows: 1

   * - Class
     - Slack (ns)
     - Data (ns)
     - Logic / buffers / wire (ns)
     - Worst path
   * - AHB-Lite input to output
     - -1.603
     - 1.031
     - 0.112 / 0.885 / 0.034
     - hresetn to hreadyout
   * - host bridge read of channel registers
     - +0.993
     - 8.893
     - 4.899 / 3.782 / 0.213
     - u_bridge.addr_q[10] to u_events.chr_data[9]
   * - reset recovery
     - +1.064
     - 9.885
     - 0.759 / 9.038 / 0.089
     - u_clocks.u_core_rst.stage3 to u_pram.p1_rdata[23] RESET_B
   * - request flags to scheduler select
     - +1.089
     - 8.883
     - 7.689 / 1.118 / 0.076
     - u_chan[2].flags[0] to u_sched.fe_start
   * - match compare (time_copy to out_level)
     - +1.120
     - 8.747
     - 5.961 / 2.679 / 0.107
     - time_copy[0][11] to u_chan[0].out_level
   * - OP, RDC read of the event unit
     - +1.134
     - 8.542
     - 6.491 / 1.913 / 0.138
     - u_pipe.op_tid[3] to u_events.rd_data[22]
   * - EX, next PC
     - +1.236
     - 8.552
     - 7.063 / 1.449 / 0.040
     - u_pipe.ex_b[0] to u_pipe.pc_table[11][1]
   * - time base fanout (Gray to binary)
     - +1.263
     - 8.775
     - 6.087 / 2.661 / 0.027
     - u_tsync.u_gray_sync.q[23] to time_copy[0][1]
   * - SRAM pin, chip select
     - +1.319
     - 8.922
     - 6.467 / 2.331 / 0.124
     - u_pipe.ex_low[0] to PRAM bank 0 csb1
   * - DE read, code store to bank addr1
     - +1.355
     - 3.451
     - 1.246 / 1.783 / 0.422
     - code bank 2 dout0[19] to bank B addr1[2]
   * - FE, fetch address
     - +1.483
     - 8.960
     - 5.732 / 3.149 / 0.080
     - u_sched.fe_tid[1] to code bank 3 addr0[2]
   * - scheduler select inside u_sched
     - +1.930
     - 7.836
     - 6.702 / 1.118 / 0.016
     - u_sched.inflight[16] to u_sched.fe_start
   * - SRAM write data
     - +2.132
     - 8.286
     - 3.412 / 4.747 / 0.127
     - u_bridge.pw_req to PRAM bank 1 din0[11]
   * - ME
     - +2.403
     - 7.454
     - 5.503 / 1.762 / 0.189
     - u_pipe.me_wrc to u_chan[1].arm_b
   * - DE, decode into OP
     - +4.605
     - 5.676
     - 1.961 / 3.609 / 0.106
     - u_pipe.de_valid to u_pipe.op_instr[0]
   * - WB
     - +5.778
     - 4.404
     - 1.028 / 3.331 / 0.045
     - u_pipe.wb_data[10] to bank A din0[10]

Hold at global route is +0.36 ns in func, +0.51 ns in shift and +0.49 ns in
capture (ss). In shift only hreadyout fails setup (see SG-4), and the next
endpoint is the ch_in bound at +7.995 ns. Capture's worst setup slack is
+19.61 ns.

Ports and crossings
-------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Budget in the block
     - Data (ns)
     - Slack (ns)
     - Worst path
   * - AHB-Lite inputs to registers
     - 22.222 - 11.4 - 0.8 = 10.02 ns
     - 4.248
     - +4.708
     - haddr[5] to u_host.req_wmask[2]
   * - hresetn release (recovery)
     - 10.02 ns
     - 1.398
     - +8.520
     - to u_host.held_valid
   * - registers to AHB-Lite outputs
     - 22.222 - 10.1 - 0.8 = 11.32 ns
     - 3.635
     - +7.686
     - u_host.state[1] to hreadyout
   * - irq, dma_req
     - 22.222 - 12.7 - 0.8 = 8.72 ns
     - 2.076
     - +6.570
     - u_irq.irq[2]
   * - ch_out
     - 11.111 - 6.3 - 0.4 = 4.41 ns
     - 2.977
     - +1.032
     - u_chan[31].out_level
   * - ch_oe
     - 4.41 ns
     - 2.956
     - +1.076
     - u_chan[14].oe_level
   * - ch_in (bound)
     - 11.1 ns
     - 2.148
     - +7.995
     - ch_in[14] to its first stage
   * - core_rst_n, tb_rst_n (bound)
     - 11.1 ns
     - 1.030
     - +10.337
     - core_rst_n to u_core_rst.stage2
   * - TBCLK to CORE_CLK (bound)
     - 11.1 ns
     - 1.158
     - +9.095
     - u_tbase.gray[7] to u_gray_sync.stage1[7]
   * - CORE_CLK to TBCLK (bound)
     - 11.1 ns
     - 1.247
     - +9.207
     - u_tsync.cfg_pre[0] to u_tbase.pre_cur[0]
   * - CORE_CLK to HCLK
     - 11.111 - 0.8 = 10.31 ns
     - 4.328
     - +4.831
     - u_bridge.ack_toggle to u_host.hrdata[23]
   * - HCLK to CORE_CLK
     - 11.111 - 0.4 = 10.71 ns
     - 5.309
     - +4.701
     - u_host.req_toggle to u_bridge.addr_q[7]

The script looks for a path from each AHB-Lite input to each AHB-Lite
output. There is exactly one, hresetn to hreadyout, against a budget of
22.222 - 11.4 - 10.1 - 0.8 = -0.08 ns. It takes 1.19 ns from the input
delay to the output (0.16 ns into the port, then an input buffer, two
inverters, a nand2 and the output buffer), and OCV on the two HCLK reference
arrivals takes another 0.33 ns, hence -1.603 ns. No placement can meet a
negative budget.

Clock trees
-----------

The project's clock report on T1's DEF (placement parasitics, derates off,
build/grade90/clocks):

.. list-table::
   :header-rows: 1

   * - Mode, clock
     - ss insertion, skew (ns)
     - tt
     - ff
     - Limit
   * - func CORE_CLK
     - 3.922, 0.472
     - 2.255, 0.267
     - 1.542, 0.181
     - 3.8
   * - func HCLK
     - 3.617, 0.076
     - 2.029, 0.059
     - 1.384, 0.051
     - 3.8
   * - func TBCLK
     - 2.920, 0.028
     - 1.608, 0.013
     - 1.082, 0.008
     - 3.0
   * - shift SCAN_CLK
     - 3.984, 0.472
     - 2.291, 0.285
     - 1.566, 0.218
     - 3.8
   * - capture SCAN_CLK
     - 3.984, 0.472
     - 2.291, 0.285
     - 1.566, 0.218
     - 3.8

On the global router's parasitics at ss the latest CORE_CLK register reads
3.960 ns (SCAN_CLK 4.017 ns), HCLK 3.356 ns and TBCLK 2.708 ns. Both CORE_CLK
and SCAN_CLK fail the 3.8 ns limit at ss; R6 had 3.69 and 3.77 ns. The
latest register, stage by stage (global route, ss, derates off):

.. list-table::
   :header-rows: 1

   * - Stage
     - R6
     - T1
   * - trunk driver output (its load)
     - 1.039 ns (0.534 pF)
     - 1.079 ns (0.617 pF)
   * - tap output
     - 1.823 ns
     - 1.947 ns
   * - tree level, leaf to the gate
     - 2.290, 2.796 ns
     - 2.439, 2.863 ns
   * - clock gate output
     - 3.327 ns
     - 3.207 ns
   * - behind the gate, at the flop
     - 3.680 ns (one level)
     - 3.598, 3.960 ns (two levels)

The event unit grew east (registers up to x = 2370 um), the east tap moved
from 1945 to 2016 um and the west tap from 756 to 704 um, so the trunk
carries 0.08 pF more and its taps come 0.10 to 0.19 ns later. The latest
register (u_chan[29].ctrl_q) also sits two buffer levels behind its
channel's control gate, where R6 had one.

An east branch of CORE_CLK was not built. We estimate it from T1's own
SRAM branch beside the east tap: its clkbuf_16 root takes 0.41 ns, and its
pins up to 1.6 mm away are reached 0.67 ns after the root's output. A branch
from the east tap (2.03 ns) to the 128 flops at the east pins, about 0.8 mm
away, with one leaf level of clkbuf_8 (0.35 to 0.40 ns), would reach them at
about 3.4 ns at ss, or 3.5 ns for SCAN_CLK, before padding to the tree's
mean. That is inside the 3.72 ns of the plan, but it would be padded to the
mean of a tree that is already over its limit.

Causes and fixes
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - Cause
     - Fix
   * - hresetn to hreadyout
     - a combinational path from a bus input to a bus output, against a
       negative budget
     - architecture: hreadyout from an HCLK register set asynchronously by
       hresetn
   * - CORE_CLK and SCAN_CLK insertion
     - a longer trunk load and two levels behind a channel's control gate
     - floorplan: taps and gated groups placed so that a gate's flops fit one
       leaf; clock skew: the tree's leaves budgeted
   * - DE read into the bank addresses
     - half a cycle from the falling edge, a code store in the north half,
       the 4:1 multiplexer and a bank pin in the south band
     - floorplan: code store banks, multiplexer and banks placed for the
       path; or clock skew: the code store clock earlier once its FE address
       path is checked
   * - host bridge read, OP read of the event unit
     - the 32-channel register multiplexer spread over the event unit
     - retiming inside the stage (the multiplexer split by channel group)
   * - match compare, request flags to select
     - one cycle by architecture; the four time_copy banks sit together at
       the south edge (y = 133 to 141 um) and reach their channels through
       2.7 ns of buffers
     - floorplan: each time_copy bank among its eight channels; retiming
       inside the stage
   * - time base fanout
     - the 24-bit Gray to binary chain, and 0.5 to 0.7 mm from the
       synchronizer (x = 606 um) to the copies (x = 1102 to 1328 um)
     - floorplan: the synchronizer's second stage and the decode placed
       beside the copies
   * - reset recovery
     - u_core_rst.stage3 reaches the far CORE_CLK flops through 9.0 ns of
       buffers
     - floorplan: a designed reset tree
   * - ch_out, ch_oe
     - the strip from the registers to the east pins, 2.1 ns of buffers
     - floorplan: the strip as a designed route

Review findings
---------------

SG-1. The compare cycle (time_copy to out_level) reads +1.120 ns with 8.747
ns of data: 5.961 ns of logic, 2.679 ns of buffers and 0.107 ns of wire. The
register-to-pin cycle reads +1.032 ns (out_level to ch_out[31]) and +1.076 ns
(oe_level to ch_oe[14]); of its 2.977 ns, 0.846 ns is clock-to-output, 2.084
ns buffers and 0.047 ns wire, so the strip takes 72%. The out_level
registers sit at x = 1405 to 1535 um and the oe_level registers at 1156 to
1294 um, 1.2 to 1.6 mm from the pins (1134 to 1542 um for both in R6), not
at the event unit's east end. On R6 the global router read ch_out 0.6 ns
worse than sign-off, so this figure is on the safe side. Both cycles have
margin where the registers stand (+1.120 and +1.032 ns). Moved to the pins,
the registers would put the strip's 2.1 ns into the compare cycle, which has
1.12 ns, so they stay where they are and the strip is the part to design.

SG-2. Every SRAM read, by macro and stage (the read has the half period from
the falling edge, 5.556 - 0.4 = 5.16 ns):

.. list-table::
   :header-rows: 1

   * - Macro, port
     - Stage
     - Slack (ns)
     - Data (ns)
     - Worst endpoint
   * - code bank 0, 1, 2, 3 dout0
     - DE
     - +1.776, +1.496, +1.275, +1.698
     - 3.176, 3.351, 3.203, 2.847
     - bank B addr1[1], op_b_rs1, op_instr[0], op_instr[0]
   * - code bank 0, 1, 2, 3 dout1
     - host read
     - +1.657, +1.693, +1.256, +1.229
     - 2.688, 2.640, 3.135, 3.144
     - u_code.p1_rdata
   * - PRAM bank 0, 1 dout0
     - ME (LD data)
     - +2.005, +1.951
     - 2.655, 2.635
     - u_pipe.wb_data
   * - PRAM bank 0, 1 dout1
     - host read
     - +2.175, +1.573
     - 2.331, 3.016
     - u_pram.p1_rdata
   * - bank A, B dout1
     - OP (operands)
     - +2.152, +1.266
     - 2.076, 3.029
     - u_pipe.ex_b
   * - bank A, B dout0
     - none, port 0 only writes
     -
     -
     -

The DE read into the banks' addr1 reads +1.355 ns at global route (bank 2
dout0[19] to bank B addr1[2]). The six address bits that come from the
instruction read between +1.355 and +2.179 ns.

Release 1.1's worst func path at 79 MHz, +0.423 ns in sign-off's setup
report of func at ss (R8), is this same path, with 5.18 ns from the falling edge at clk0 to addr1[2]. At 90 MHz
the half period is 0.774 ns shorter, so the 79 MHz layout would read
-0.35 ns. T1 with R6's offset of 1.37 ns reads about -0.01 ns. Both are
estimates, since the macros have a typical view only.

SG-3. Insertion per tree is in the table above. SCAN_CLK reaches CORE_CLK's
sinks 0.062 ns later at ss in shift and capture (0.057 ns on the global
router's parasitics), against 0.08 ns in R6. An east branch of its own is
estimated at about 3.4 ns (3.5 ns for SCAN_CLK, see Clock trees), inside
3.72 ns, but with CORE_CLK at 3.92 ns the tree misses without one.

SG-4. In shift, hresetn to hreadyout reads -0.090 ns against the 11.1 ns
bound with 10.0 ns outside (1.031 ns from the port against 1.1 ns).
Synthesis at the grade's clocks cut the path from 1.91 ns (R6, same
measure) to 1.03 ns, which is still not enough.

SG-5. CORE_CLK to HCLK: +4.831 ns, u_bridge.ack_toggle to
u_host.hrdata[23], 4.328 ns of data against 10.31 ns. HCLK to CORE_CLK:
+4.701 ns, u_host.req_toggle to u_bridge.addr_q[7], 5.309 ns against 10.71
ns. No path into the request-line status registers comes near 10.5 ns.

Before and after
----------------

R6's globally routed database (release 1.0's netlist at 79 MHz) timed with
the grade's constraints, against T1:

.. list-table::
   :header-rows: 1

   * - Figure
     - R6 at 90 MHz
     - T1
   * - func WNS, TNS
     - -2.87, -193.51 ns
     - -1.60, -1.60 ns
   * - hresetn to hreadyout
     - -2.449 ns
     - -1.603 ns
   * - match compare
     - -1.039 ns
     - +1.120 ns
   * - OP read of the event unit
     - -0.924 ns
     - +1.134 ns
   * - host bridge read
     - -0.775 ns
     - +0.993 ns
   * - ch_out
     - -0.553 ns
     - +1.032 ns
   * - DE read (global route)
     - +0.884 ns
     - +1.355 ns

R6 at 90 MHz also fails hresetn into u_bridge.u_hresetn_sync.stage1
(-2.869 ns), which release 1.1 removed. Synthesis and repair at the grade's
clocks recover the logic classes.

Early sign-off
--------------

signoff/detmold_tpu_90.toml holds the grade's modes, macros, ports,
crossings, scan and allow entries. ``signoff validate`` accepted it, and
the early run on the globally routed DEF (``make grade90-early``, 4 threads,
2 min 18 s) passed all five checks it runs::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  exceptions   3 of 3 items passed, 122 s
  PASS  constrained  26 of 26 items passed, 122 s
  PASS  sdc          35 of 35 items passed, 123 s
  PASS  placement    2 of 2 items passed, 135 s
  SIGNOFF PARTIAL detmold_tpu_90 (not signed off): 5 passed

``make grade90-early-synth`` (the synthesized netlist, for CI, 1 min 19 s)
passed lock, exceptions, constrained and sdc, with placement not
applicable. Both runs note that the shift constraints' false path on the
crossing pins (shift.sdc line 51) needs the project's own argument, as in
the 79 MHz grade.

Not run or not measured
-----------------------

- Detailed routing, extraction, the ECO rounds and any whole or partial
  sign-off timing run. Every slack here is from the global router's
  parasitics at ss alone; tt and ff were read only for the clock trees.
- Every figure at an SRAM pin (the DE read, the other reads, the SRAM pin
  classes and the SRAM branches) rests on the macros' typical view and is
  an estimate. The sign-off figure for the DE read is estimated from R6's
  offset, not measured.
- The east branch of CORE_CLK was estimated, not built.
- The bench at the grade's clocks, equivalence, scan shift and capture
  simulation, hold-fix classes, IR drop and power were not run.
- Antenna faults (7 nets, 13 pins) are left from global routing and were not
  repaired further.
