Detmold-TPU integration
=======================

Detmold-TPU is delivered as a hard block, ``detmold_tpu``, of 2778.4 x 1994.96
um in sky130hd with eight SRAMs and 36,566 placed standard cells (release 1.1,
an ECO on run R6). It has four clock inputs, three resets, an AHB-Lite slave, 32
interrupt and 32 DMA request lines, 96 channel pins and 16 scan chains. Signals
are routed on met1 to met4, and met5 carries only the supply straps. The views
describe the cell, its pins and its timing, but not how the top must drive it.

Clocks
------

========  ========  ==================  =============================================  =================
Clock     Port      Period              Relation                                       Setup uncertainty
========  ========  ==================  =============================================  =================
CORE_CLK  core_clk  12.658 ns (79 MHz)  reference                                      0.4 ns
HCLK      hclk      25.316 ns           core_clk divided by two, rising edges aligned  0.8 ns
TBCLK     tb_clk    50 ns (20 MHz)      asynchronous to both                           1.5 ns
SCAN_CLK  scan_clk  50 ns (20 MHz)      shift only, on all three trees                 1.5 ns
========  ========  ==================  =============================================  =================

Hold uncertainty is 0.05 ns on every clock. The block times every path between
CORE_CLK and HCLK as a one-core-cycle path with both clocks starting at 0 and
without an exception, so the divider must keep the rising edges aligned at the
pins. Any skew between core_clk and hclk at the pins comes out of the
crossing hold margins. On R6's layout with sign-off's extraction at ff they
are +0.293 ns (CORE_CLK to HCLK) and +0.237 ns (HCLK to CORE_CLK), so hclk
may arrive at most about 0.29 ns after core_clk and about 0.24 ns before it. The
TBCLK crossings are synchronized and bounded inside the block, and the top
needs nothing for them.

The four clock pins stand together at the southwest corner, on the west edge
(see Pins). Each feeds a clock multiplexer at the root of its tree. The port
budgets count from each clock's mean arrival at the registers, so the top's
flops on core_clk and hclk must be balanced against these insertion delays.

.. list-table::
   :header-rows: 1

   * - Clock
     - ss
     - tt
     - ff
   * - CORE_CLK
     - 3.53 ns
     - 1.93 ns
     - 1.26 ns
   * - HCLK
     - 3.45 ns
     - 1.89 ns
     - 1.25 ns
   * - TBCLK
     - 2.79 ns
     - 1.50 ns
     - 0.99 ns
   * - SCAN_CLK (shift)
     - 3.62 ns
     - 1.98 ns
     - 1.29 ns

The figures are sign-off's mean clock arrival over the registers in run R6,
the layout of release 1.0, and R8 (release 1.1, whose trees are R6's) reads
the same. Inside the block CORE_CLK spreads by 0.35 ns at
ss (latest register 3.69 ns), and SCAN_CLK in shift by 0.35 ns over all
three trees (own clock report, R6).

Resets
------

Every reset is active low and asynchronous at its port. Each domain has a
reset synchronizer whose second flop is the asynchronous copy and whose third
flop is the synchronous copy (see Detmold-TPU interface, section Resets).

==========  ==================  ========================  =========================
Port        Synchronizer clock  Asynchronous copy clears  Synchronous copy clears
==========  ==================  ========================  =========================
core_rst_n  CORE_CLK            ch_out, ch_oe             every other CORE_CLK flop
hresetn     HCLK                nothing                   every HCLK flop
tb_rst_n    TBCLK               the time-valid flag       every other TBCLK flop
==========  ==================  ========================  =========================

The synchronous copy asserts on the first clock edge after the port falls and
releases on the third edge after it rises, so the domain's clock must run
while its reset is applied. core_rst_n and tb_rst_n must be low together at
power-up, which clears the TBCTRL load handshake between their domains. Each
reset can be applied without the others:

* core_rst_n clears the core and drives ch_out and ch_oe low at once. The AHB
  slave sees it through a flag that the port clears at once and a
  synchronizer on HCLK, so a pulse between two HCLK edges is seen too, and
  answers core-range transfers with ERROR until two HCLK cycles after that
  synchronizer releases. TBCTRL clears and the time base stops at its next
  prescaler boundary once that setting has crossed. IRQ and DMA registers
  keep their state.
* hresetn clears the slave and the request lines. The core keeps running and
  the bridge drops the access in progress. AHB-Lite releases HRESETn on an
  HCLK edge, and the block relies on that, because the held address-phase
  flag (u_host.held_valid) and hreadyout take hresetn directly. From release
  1.1 the release is timed as a bus input (11.4 ns after the HCLK edge at
  most, 0 ns at least), and the bridge follows the slave's synchronous copy
  instead of the port. The slave leaves reset three HCLK edges after release
  and holds a transfer started in that time with wait states until the
  bridge has seen the release, two core cycles later.
* tb_rst_n drops time-valid at once and clears the counter once the core's
  view of valid, returned to TBCLK, reads low. The core then disarms every
  match register and sets each channel's TBRST flag. A TBCTRL write made
  while tb_rst_n is low takes effect after the release.

All three resets must be held high during scan shift. scan_mode holds the
synchronized copies inactive, but the first two flops of each reset
synchronizer, u_host.core_caught and u_host.held_valid are cleared by the
ports directly and sit in the scan chains.

Asynchronous inputs
-------------------

ch_in[31:0] enter one two-flop synchronizer per channel, and core_rst_n and
tb_rst_n enter their own synchronizers (core_rst_n also the slave's). The
block bounds each of these paths with a maximum delay of 12.6 ns and checks no
hold on them. The worst ch_in path takes 3.1 ns at ss (R6, sign-off
extraction). In the Liberty models the bounds come out as setup arcs (ch_in
against core_clk, core_rst_n against core_clk and hclk, tb_rst_n against
tb_clk), and the top leaves these inputs unclocked, so the arcs time nothing
there.

hresetn is asserted asynchronously and released on an HCLK edge, as AHB-Lite
requires. In release 1.1 the block times the release as an HCLK bus input
with the AHB-Lite budget, at u_host.held_valid (recovery and removal) and
through to hreadyout, and the 1.1 Liberty models carry setup and hold arcs
from hresetn against hclk. The top must drive hresetn from an HCLK register
(or a reset synchronizer on HCLK) and time it into these arcs like hsel.
Only the two stages of the HCLK reset synchronizer keep an exception (no
removal check), see finding 1.

Scan
----

There are 16 chains, from scan_in[k] to scan_out[k]. In R6 they hold 77, 308
and 430 or 431 flops (at most 431 against the limit of 450). The flow writes
the exact list as scan_chains.txt in build/flow/results/sky130hd/detmold_tpu/base
(copied to build/flow by ``make place``), with each flop and its clock.

=======  =========  =======  ===========================
Mode     scan_mode  scan_en  Clock on the trees
=======  =========  =======  ===========================
func     0          0        CORE_CLK, HCLK, TBCLK
shift    1          1        SCAN_CLK on all three trees
capture  1          0        SCAN_CLK on all three trees
=======  =========  =======  ===========================

Both pins are static in func and shift. scan_en also opens the clock gates.
Shift runs at 20 MHz (SCAN_CLK 50 ns), and the tester has 10 ns outside the
block on every scan and bus input and every output, counted from SCAN_CLK's
mean arrival. scan_out is 0 while scan_mode is 0.

Capture is timed at the same 20 MHz from release 1.2, in a mode of its own.
The tester lowers scan_en before the capture edge and raises it after. Every
flop then takes its functional input, and every clock gate follows its
functional enable. The tester drives ch_in on scan_clk with the same 10 ns
budget as the bus inputs, so the channel synchronizers' first stages capture
its values. The three resets must stay high through capture, as in shift.
Every flop, the 37 first stages of the TBCLK crossings included, meets setup
and hold in capture at every corner, so no flop needs to be masked. At-speed
capture on the functional clocks is not timed and not covered.

Scan enable (releases 1.3 and 2.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to releases 1.2 and 2.0 the capture mode held scan_en at 0, so no check
judged the scan enable tree. From releases 1.3 and 2.1 capture times scan_en
from the port as the tester switches it, and the tree's root was rebuilt so
that it meets the library's 1.5 ns transition limit at every corner.

The tester must change scan_en between 0 and 10 ns after a scan_clk rising
edge, counted from SCAN_CLK's mean arrival like every tester input. It lowers
scan_en after the last shift edge and raises it after the capture edge. One
SCAN_CLK cycle (50 ns, less 10 ns outside and 1.5 ns of uncertainty) carries
each change to every SE and SCE pin, so the turnaround is one cycle either
way and no exception applies to scan_en. Its earliest change, at the edge
itself, is checked for hold at every SE and SCE pin. The capture simulation
lowers scan_en 10 ns after the last shift edge and raises it 1 ps after the
capture edge, and it fails when scan_en rises before the capture edge or
falls after it.

The figures below are from the scan enable report (``make scan-en-report``)
on each layout, extracted at each corner as sign-off extracts it. Slew is
the worst at any input of the tree, SE and SCE pins included.

=============================================  ============  ============  ============  ============
Figure                                         1.2 (R8)      1.3 (R12)     2.0 (G6)      2.1 (G8)
=============================================  ============  ============  ============  ============
SE and SCE pins                                6,734         6,734         6,735         6,735
Buffers from the port to a pin                 3             7 to 9        3             7 to 9
Worst slew in the tree at ss                   4.285 ns      0.983 ns      3.682 ns      0.972 ns
Worst slew in the tree at ff                   2.183 ns      0.427 ns      1.851 ns      0.416 ns
Worst slew at SE and SCE pins at ss            0.798 ns      0.798 ns      0.892 ns      0.893 ns
Hold at SE and SCE pins at ff                  +0.628 ns     +1.025 ns     +0.731 ns     +1.183 ns
Setup at SE and SCE pins at ss                 +31.089 ns    +31.336 ns    +31.276 ns    +30.701 ns
=============================================  ============  ============  ============  ============

The port's load is the root buffer (buf_16) beside it, so scan_en can be
driven like any other input (the constraints assume a buf_2). The leaves
(buf_4, at most 24 pins each) and the branches (buf_8, at most 16 leaves
each) are those of the earlier releases; branches that read over 1.0 ns at
ss were resized to buf_16 (two in each layout).

The capture constraints of the views (detmold_tpu_capture.sdc) differ from
those of releases 1.2 and 2.0 in two lines: the case analysis of scan_en is
gone, and scan_en is among the tester inputs with set_input_delay -max 10.0
and -min 0.0 against SCAN_CLK. Func and shift are unchanged, and shift still
holds scan_en at 1.

Power
-----

The supply nets are VDD and VSS. Horizontal met5 straps, 3.2 um wide at a
27.2 um pitch, cross the whole block and end at the east and west edges. The
LEF gives every strap as a pin shape of its net (72 VDD and 73 VSS straps) and
leaves met5 free of obstruction, so the chip's met5 grid continues them at
both edges. The block has no other supply pins.

The feed points assumed at sign-off are the strap ends 1 um inside the east and
west die edges, listed in signoff/power_sources.toml (written from the layout by
flow/power_sources.tcl). The limit of 3% of 1.8 V (54 mV) per net is spent
inside the block from those points. R6 reads 0.24% (4.3 mV), with each SRAM at
8 mW. The drop of the chip grid up to the block edge belongs to the parent's
budget. Power on the workload run is 117.1 mW, 96.4 mW of it the SRAMs (R6).

Pins
----

=====================================  =====  =====  =================================  =======
Ports                                  Edge   Layer  Position (um from the die origin)  Pitch
=====================================  =====  =====  =================================  =======
core_clk, hclk, tb_clk, scan_clk       west   met3   y 30.79 to 55.57                   8.16 um
core_rst_n, hresetn, tb_rst_n          west   met3   y 71.59 to 88.21                   8.16 um
scan_mode, scan_en, scan_in, scan_out  south  met2   x 29.99 to 242.79                  6.44 um
AHB-Lite (hsel to hresp)               south  met2   x 288.97 to 929.57                 7.36 um
irq, dma_req                           south  met2   x 956.43 to 1420.39                7.36 um
ch_in, ch_out, ch_oe                   east   met3   y 16.51 to 598.21                  6.12 um
=====================================  =====  =====  =================================  =======

Channel pins come in threes (ch_in[k], ch_out[k], ch_oe[k]), channel 0 at the
south end. Pin shapes are 0.28 x 2.0 um on met2 and 2.0 x 0.3 um on met3, on
the routing tracks (flow/pins.tcl).

Estimates from the SRAM view
----------------------------

The SRAMs have a typical Liberty view only (tt, 1.8 V, 25 C). It is used at
every corner with a 10% derate, so these figures are estimates:

* setup and hold at the SRAM pins at ss and ff, inside the block
* the power figure, 96.4 mW of which is the SRAMs at an assumed 8 mW each
* the IR drop, which assumes the same 8 mW per SRAM

In the RTL no port reaches an SRAM without a register between, so the port
arcs of the models do not rest on that view.

Views
-----

``make r14-views`` builds release 1.4's layout and writes its views into
build/r14/views, and checks that every file is there and of its kind. ``make
g22-views`` writes the same files for release 2.2, the 90 MHz grade, into
build/g22/views.

============================  =================================================================
File                          Contents
============================  =================================================================
detmold_tpu.gds               layout with the SRAMs merged, as sign-off reads it
detmold_tpu.lef               abstract, met1 to met4 obstructed, VDD and VSS as met5 strap pins
detmold_tpu_ss_100C_1v60.lib  timing model of the functional mode at ss
detmold_tpu_tt_025C_1v80.lib  the same at tt
detmold_tpu_ff_n40C_1v95.lib  the same at ff
detmold_tpu.v                 netlist without fill, tap and decap cells
detmold_tpu.pwr.v             netlist of every cell with supply connections
detmold_tpu_max.spef          parasitics at max RC, for ss
detmold_tpu_min.spef          parasitics at min RC, for ff
detmold_tpu_func.sdc          the func constraints, standing alone
detmold_tpu_shift.sdc         the shift constraints, standing alone
detmold_tpu_capture.sdc       the capture constraints, standing alone
compare.txt                   slack of the block against its model at each corner
============================  =================================================================

The views have these limits:

* The models' clock-to-output arcs carry no on-chip-variation derate, while
  their setup and hold arcs do. The top applies its usual 5% derates.
* The models hold the tree latency in their arcs, so the top must time them
  with propagated clocks. An ideal clock would take the latency off the
  capture edge.
* ch_in, core_rst_n and tb_rst_n come out as setup arcs and must be left
  unclocked. hresetn is an HCLK input (see above).
* There is no model of the shift and capture modes. They are timed on the
  netlist with detmold_tpu_shift.sdc and detmold_tpu_capture.sdc.
* The models are written without the driving cell, so the top's own driver
  delay applies at each input.
* Register-to-output figures of the models are pessimistic by the block's
  clock reconvergence credit, which the model cannot see. compare.txt (R6's
  layout) reads 0.094 ns at ss, 0.052 ns at tt and 0.034 ns at ff on the path
  to ch_out[31], and 0.000 ns on input-to-register paths.
* The stand-alone SDCs need ``sdc_corner`` set to ss_100C_1v60, tt_025C_1v80
  or ff_n40C_1v95 before they are read. They name an internal reference
  register per clock and corner, so they go with the block's netlist and
  SPEF, not with the model.
* The SPEF views and the models come from the same extraction as sign-off,
  but from the router's timer, which does not give exactly sign-off's
  figures (on R3's layout it read CORE_CLK's mean arrival at ss as 3.63 ns
  against sign-off's 3.75 ns). compare.txt therefore compares the router
  against the router, and its slacks are not sign-off figures.
* The nominal extraction used at tt stays in build/views_work and is not a
  view.

Constraints review
------------------

We read constraints/func.sdc and constraints/shift.sdc (and from release 1.2
the capture constraints) against the RTL that they name (tpu_clock_reset, tpu_reset_sync, tpu_sync2, tpu_ahb_slave,
tpu_host_bridge, tpu_time_base, tpu_time_sync). We then ran the router's timer
read-only on R3's ECO database with the views' parasitics, at 4 threads, to
see what each exception matches. Figures in this section are from R3's
layout unless another run is named.

Clock uncertainty
~~~~~~~~~~~~~~~~~

=====================  =====  =================  ================
Clock                  Mode   Setup uncertainty  Hold uncertainty
=====================  =====  =================  ================
CORE_CLK, HCLK, TBCLK  func   0.4, 0.8, 1.5 ns   0.05 ns
SCAN_CLK               shift  1.5 ns             0.05 ns
SCAN_CLK               capt.  1.5 ns             0.05 ns
=====================  =====  =================  ================

Every clock has both. Every mode applies 0.95 and 1.05 derates, with 0.90
and 1.10 on the SRAM cells.

Port budgets
~~~~~~~~~~~~

================================================  ===============  ==================
Ports                                             Mode             Budget (max, min)
================================================  ===============  ==================
AHB-Lite inputs (hsel to hready)                  func, HCLK       11.4 ns, 0.0 ns
AHB-Lite outputs (hrdata, hreadyout, hresp)       func, HCLK       10.1 ns, 0.0 ns
irq, dma_req                                      func, HCLK       12.7 ns, 0.0 ns
ch_out, ch_oe                                     func, CORE_CLK   6.3 ns, 0.0 ns
scan_in and the bus inputs, every output          shift, SCAN_CLK  10.0 ns, 0.0 ns
scan_in, ch_in and the bus inputs, every output   capture          10.0 ns, 0.0 ns
core_rst_n, hresetn, tb_rst_n                     capture          case analysis at 1
hresetn (release 1.1)                             func, HCLK       11.4 ns, 0.0 ns
ch_in, core_rst_n, tb_rst_n (hresetn in shift)    func, shift      exception below
scan_mode                                         every mode       case analysis
scan_en                                           func, shift      case analysis
scan_en (1.3 and 2.1; up to 1.2 case analysis)    capture          10.0 ns, 0.0 ns
scan_in                                           func             case analysis at 0
scan_out                                          func             constant 0
scan_clk                                          func             deselected
core_clk, hclk, tb_clk                            shift, capture   deselected
================================================  ===============  ==================

The timer's check of missing input delays lists exactly the unbudgeted inputs
of this table that are not held by case analysis. Its unconstrained endpoints
are the synchronizer first stages, which carry only the maximum delay, and
htrans[0], which the slave does not read. Every path from scan_in ends on a
scan data pin, so its case analysis in func hides nothing.

Exceptions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Exception
     - Covers (timer)
     - Reason
     - Width
   * - func and shift, max delay 12.6 ns and no hold from ch_in, core_rst_n and
       tb_rst_n (shift also hresetn)
     - ch_in to the 32 first stages, core_rst_n to its synchronizer and the
       slave's, tb_rst_n to its synchronizer
     - asynchronous ports into two-flop synchronizers
     - exact (release 1.1; see finding 1 for hresetn)
   * - func, no hold (removal) from hresetn to the two stages of the HCLK
       reset synchronizer
     - the RESET_B pins of u_clocks.u_host_rst.stage1 and stage2
     - the first stage may go metastable on the release and the second still
       holds the first stage's low output at that edge, so a release in the
       removal window moves the synchronized release by one HCLK edge
     - exact, recovery stays timed
   * - func, TBCLK to CORE_CLK, 12.6 ns and no hold
     - 26 first stages, launched only by gray[23:0], valid and cfg_ack
     - Gray code sampled within one step
     - exact
   * - func, CORE_CLK to TBCLK, 12.6 ns and no hold
     - 11 pins, launched only by cfg_pre, cfg_en, cfg_toggle and the
       returned valid
     - held words, synchronized toggle
     - exact, and tighter than the two TBCLK edges the words are held
   * - func, scan_mode, scan_en and scan_in at 0
     - scan paths and clock gate enables
     - static outside shift
     - exact
   * - shift, scan_mode and scan_en at 1
     - the functional clock inputs, while functional D paths stay timed
     - scan shift
     - exact
   * - shift, no hold to the 37 crossing pins
     - the same 37 D pins, every start point
     - those pins capture nothing in shift, and capture times them
     - exact for shift, see finding 2
   * - capture, scan_mode at 1, and scan_en at 0 up to releases 1.2 and
       2.0
     - the functional clock inputs, and up to 1.2 and 2.0 the scan data
       pins' selection and the clock gates' test enable
     - scan capture; from 1.3 and 2.1 scan_en is timed as a tester input
     - exact
   * - capture, core_rst_n, hresetn and tb_rst_n at 1
     - the reset synchronizers' first two stages, u_host.held_valid and
       hreadyout, which scan_mode leaves on the ports
     - the tester holds the resets high through scan test
     - exact

Finding 1. Up to release 1.0 hresetn was treated as asynchronous at
u_host.held_valid, whose clear it drives, and at hreadyout, which it forces
high through logic. Neither is a synchronizer, and both rely on hresetn being
released on an HCLK edge, so the removal check at held_valid and the
hreadyout path were not checked by sign-off. Release 1.1 times the release as
an HCLK bus input with the AHB-Lite budget (11.4 ns, 0.0 ns), as the
specification's budget for the bus inputs covers a signal that AHB-Lite
releases on an HCLK edge.

That left the bridge's CORE_CLK synchronizer, whose first stage took the port.
Sign-off's slack check on R6's layout with these constraints shows why a
timing exception could not serve there:

* Timed as the synchronous HCLK to CORE_CLK path that it is, it misses by
  1.346 ns at ss and 0.279 ns at tt. The port arrival alone (11.4 ns after
  HCLK's mean arrival of 3.62 ns) lies past the required time of 14.86 ns,
  which the 0.64 ns setup time of the scan flop and the 0.4 ns uncertainty
  take from the next core edge, so no placement could meet it.
* A 12.6 ns bound counted from the port counts the input delay with its
  reference register's latency, so the 11.4 ns budget leaves nothing inside
  the block (-4.25 ns at ss, own timing run on R6 with sign-off's
  extraction, before any change).

Release 1.1 therefore gives the bridge synchronizer the HCLK domain's
synchronous copy (host_rst_sync_n) in place of the port. Its input is then an
HCLK register, timed as an ordinary one-core-cycle path, and the bridge sees
the host reset exactly as the slave does, two core cycles later. The change is
one connection, made by ECO on R6's routed database (eco/), with one delay
cell ahead of held_valid's clear pin for removal margin.

Sign-off's slack rows (sta.tsv, func mode) before the ECO (R6's layout with the
1.1 constraints) and after it (release 1.1):

====================================  ======  =========  =========  ==========
Endpoint, check                       Start   ss         tt         ff
====================================  ======  =========  =========  ==========
held_valid RESET_B, removal, before   port    +0.026     +0.033     +0.024
held_valid RESET_B, removal, after    port    +0.408     +0.229     +0.151
held_valid RESET_B, recovery, before  port    +12.023    +12.495    +12.689
held_valid RESET_B, recovery, after   port    +11.611    +12.282    +12.550
bridge stage1 D, setup, before        port    -1.346     -0.279     +0.114
bridge stage1 D, setup, after         stage3  +8.110     +10.130    +10.881
bridge stage1 D, hold, before         port    +0.879     +0.434     +0.280
bridge stage1 D, hold, after          stage3  +2.617     +1.326     +0.837
hreadyout, output setup, before       port    +0.982     +1.901     +2.279
hreadyout, output setup, after        port    +0.987     +1.904     +2.282
====================================  ======  =========  =========  ==========

"port" is hresetn and "stage3" is u_clocks.u_host_rst.stage3. Hold at
hreadyout is set by u_host.state (+0.52 ns at ff) and not by hresetn. The
"after" figures are from R8, the whole sign-off run of release 1.1, and the
"before" figures from sign-off's slack check on R6's layout with the same
constraints.

Finding 2. The shift exception is as wide as its reason, but up to release
1.1 no mode timed capture (scan_mode 1, scan_en 0). The timer in shift still
checks the functional D paths (the worst hold in shift at ff is +0.15 ns on
u_sched.stage_tid), so these 37 pins were the capture paths left out. On
R3's layout, without the exception, 24 of them failed hold at ff (worst
-0.078 ns) and 3 at tt (-0.059 ns), and the notes told the test program to
mask them. R3 was built before the scan side of the TBCLK and HCLK
multiplexers was balanced against CORE_CLK's tree, and R6 (and so release
1.1) has those buffers. Release 1.2 times capture in a mode of its own.
Sign-off's slack check of release 1.1's layout in capture finds every one
of the 37 pins met at every corner, the worst at ff being +0.057 ns
(u_tbase.u_toggle_sync.stage1 from u_tsync.cfg_toggle, a Q-to-D path with
no logic). Nothing is masked, and the repair that release 1.2 planned adds
no cell (see the release 1.2 run record).

The 12.6 ns bounds are no looser than their reasons. The Gray bound stays just
under one core cycle, and the held configuration words need only settle
within two TBCLK edges.

90 MHz grade
------------

The 90 MHz grade, ``detmold_tpu_90``, is the same hard block for the faster
part of the microcontroller: the same cell name, outline (2778.4 x 1994.96
um), pins, supply straps, scan chains and cycle behaviour at every port, so
that the chip can take either grade in the same place. Everything in the
sections above holds for it, with the differences listed here. Its figures
are from run G6, the grade's final layout, unless another run is named.

Clocks of the grade
~~~~~~~~~~~~~~~~~~~

========  ===================  ==================================  =================
Clock     Period               Relation                            Setup uncertainty
========  ===================  ==================================  =================
CORE_CLK  11.111 ns (90 MHz)   reference                           0.4 ns
HCLK      22.222 ns            core_clk divided by two, aligned    0.8 ns
TBCLK     50 ns                asynchronous to both                1.5 ns
SCAN_CLK  50 ns                shift and capture, all three trees  1.5 ns
========  ===================  ==================================  =================

The port budgets are the 79 MHz grade's in ns (AHB-Lite inputs 11.4 ns,
outputs 10.1 ns, request lines 12.7 ns, channel outputs 6.3 ns, 10 ns for
the tester in shift and capture), since the chip's wiring to the block is the
same. The asynchronous inputs and the TBCLK crossings are bounded by 11.1 ns
instead of 12.6 ns.

Insertion delay at the registers, from the project's clock report
(``make grade90-clock-report``) on the final layout with the extraction of
each corner, latest register and spread:

.. list-table::
   :header-rows: 1

   * - Clock
     - ss
     - tt
     - ff
   * - CORE_CLK
     - 3.279 ns (skew 0.400)
     - 1.848 ns (0.260)
     - 1.226 ns (0.166)
   * - HCLK
     - 2.923 ns (0.081)
     - 1.598 ns (0.047)
     - 1.067 ns (0.034)
   * - TBCLK
     - 2.789 ns (0.036)
     - 1.516 ns (0.025)
     - 1.010 ns (0.021)
   * - SCAN_CLK, shift and capture
     - 3.377 ns (0.415)
     - 1.903 ns (0.284)
     - 1.263 ns (0.185)

The grade's CORE_CLK tree is its own (grade90/flow): a placed trunk of
clkinv_16 from the root multiplexer to three taps at the centroids of the
registers, the SRAM clock pins of the code store and parameter RAM and their
read registers on branches of their own padded to the registers' mean, and
HCLK and TBCLK delayed at the root towards CORE_CLK's arrival. It reads
0.4 ns less than the 79 MHz grade's tree (3.69 ns) at ss. Sign-off's mean
arrival at the port registers at ss is 3.11 ns on CORE_CLK and 2.90 ns on
HCLK (S5); the block times every path between the two as a one-core-cycle
path, so that offset is inside the crossing margins below.

Worst slack between CORE_CLK and HCLK in func on the final layout, from
``make grade90-crossing-margins``: OpenROAD's timer on the final DEF with
an extraction of each corner as sign-off makes it, one corner a session:

=======================  =========  =========  =========
Path, check              ss         tt         ff
=======================  =========  =========  =========
CORE_CLK to HCLK, setup  +5.357 ns  +7.762 ns  +8.747 ns
CORE_CLK to HCLK, hold   +0.804 ns  +0.374 ns  +0.203 ns
HCLK to CORE_CLK, setup  +5.252 ns  +7.980 ns  +8.993 ns
HCLK to CORE_CLK, hold   +1.148 ns  +0.490 ns  +0.260 ns
=======================  =========  =========  =========

So hclk may arrive at the pins at most about 0.20 ns after core_clk and
about 0.26 ns before it, against 0.29 and 0.24 ns in the 79 MHz grade. The
hold paths are the bridge's DMA request flags into the request lines
(CORE_CLK to HCLK) and the slave's held address into the bridge (HCLK to
CORE_CLK).

hreadyout
~~~~~~~~~

In the 90 MHz grade hreadyout comes from ``u_host.ready_q``, an HCLK register
that hresetn sets asynchronously, ORed with the assertion of hresetn itself:

* While hresetn is low, hreadyout is 1 at once, through the gate, and stays
  1 once ready_q is set.
* The release of hresetn cannot change hreadyout through the gate, because
  ready_q is already 1. From then on hreadyout follows ready_q, which
  changes only on HCLK edges, so no bus input reaches it through logic in
  the same cycle. In the 79 MHz grade hresetn and the slave's state reached
  hreadyout through gates, and that path (2.03 ns) did not fit the 90 MHz
  budget (-0.08 ns in func).
* Cycle by cycle hreadyout is the same as in the 79 MHz grade: ready_q takes
  the value the 79 MHz slave's logic drives in the next cycle. A lockstep
  comparison of the two slaves (``make grade90-ready-compare``, five seeds of
  200,000 HCLK cycles with random transfers and resets) found no mismatch,
  and it rejects three broken copies (``make grade90-ready-broken``).

The SDCs of func and shift carry one false path, from hresetn to hreadyout,
with that reason: the only path through the gate is the assertion, which is
asynchronous by the AHB-Lite definition. hresetn is still timed as an HCLK
bus input at u_host.held_valid and ready_q (recovery and removal), and the
grade's Liberty views carry them as setup and hold arcs against hclk. The
views also carry the gate as a combinational arc from hresetn to hreadyout
(negative unate, the assertion); the top gives that arc the same false path
as the block's SDC. The top drives hresetn from an HCLK register as
before.

What else differs
~~~~~~~~~~~~~~~~~

* RTL: only the AHB slave changes (hreadyout, above). grade90/rtl also
  holds release 1.1's top level and host bridge as whole files, which
  release 1.1 keeps as patches in eco/; every other module is rtl/'s.
* Layout: the grade is synthesized and laid out anew in the same
  floorplan. The core reset is a designed buffer tree from its synchronizer
  (7 levels, about 3.3 ns at ss at global routing; recovery +6.24 ns in
  S5), the code store's read into the register
  banks' read address (the DE read) has a placed and sized driver chain, and
  the channel outputs to the east pins are driven as a designed strip.
* Size: 31,027 cells synthesized (S5) and 37,866 standard cells placed
  without fill, tap and decap (own size report, G6), against 28,573 and
  36,566 in the 79 MHz grade, at 45.2% starting utilization in the same
  core.
* Power and IR drop: 124.9 mW on the workload run at tt with each SRAM at
  8 mW, and a static drop of 0.25% on VDD and 0.24% on VSS (S5, the same
  supply feed points), both estimates, against 117.1 mW and 0.24% in the
  79 MHz grade.
* Scan: the same 16 chains, of 77 to 431 flops, flushed end to end by
  ``make grade90-checks``; one capture edge is checked at 69 first stages.
* Views: ``make grade90-views`` writes build/grade90/views with the same
  files as the 79 MHz grade's views, made from the grade's layout and its
  three SDCs (grade90/constraints).
