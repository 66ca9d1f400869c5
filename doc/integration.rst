Detmold-TPU integration
=======================

Detmold-TPU is delivered as a hard block, ``detmold_tpu``, of 2778.4 x 1994.96
um in sky130hd with eight SRAMs and 36,473 placed standard
cells (release 1.4, sign-off run S12 on layout
R14). It has four clock inputs, three resets, an AHB-Lite
slave, 32 interrupt and 32 DMA request lines, 96 channel pins and 16 scan
chains. Signals are routed on met1 to met4, and met5 carries only the supply
straps. The views describe the cell, its pins and its timing, but not how the
top must drive it. Release 1.4 is the 79 MHz grade (level detmold_tpu).
Release 2.2, the 90 MHz grade (level detmold_tpu_90), is the same cell in the
same outline, and its differences are listed under 90 MHz grade.

Clocks
------

========  ========  ==================  =============================================  =================
Clock     Port      Period              Relation                                       Setup uncertainty
========  ========  ==================  =============================================  =================
CORE_CLK  core_clk  12.658 ns (79 MHz)  reference                                      0.4 ns
HCLK      hclk      25.316 ns           core_clk divided by two, rising edges aligned  0.8 ns
TBCLK     tb_clk    50 ns (20 MHz)      asynchronous to both                           1.5 ns
SCAN_CLK  scan_clk  50 ns (20 MHz)      shift and capture, on all three trees          1.5 ns
========  ========  ==================  =============================================  =================

Hold uncertainty is 0.05 ns on every clock. The block times every path between
CORE_CLK and HCLK as a one-core-cycle path with both clocks starting at 0 and
without an exception, so the divider must keep the rising edges aligned at the
pins. Any skew between core_clk and hclk at the pins comes out of the
crossing hold margins, which ``make r14-crossing-margins`` reads on the
final DEF with OpenROAD's timer and an extraction of each corner as sign-off
makes it, one corner a session (``make g22-crossing-margins`` for the 90 MHz
grade). On R14 the smallest hold slack of the
three corners allows hclk to arrive at the pins at most
0.271 ns after core_clk (CORE_CLK to HCLK) and at
most 0.316 ns before it (HCLK to CORE_CLK). The
TBCLK crossings are synchronized and bounded inside the block, and the top
needs nothing for them.

The four clock pins stand together at the southwest corner, on the west edge
(see Pins). Each feeds a clock multiplexer at the root of its tree. The port
budgets count from each clock's mean arrival at the registers, so the top's
flops on core_clk and hclk must be balanced against these insertion delays.

.. list-table::
   :header-rows: 1

   * - Clock
     - 1.4, ss
     - 1.4, tt
     - 1.4, ff
     - 2.2, ss
     - 2.2, tt
     - 2.2, ff
   * - CORE_CLK
     - 3.33 ns
     - 1.85 ns
     - 1.23 ns
     - 3.21 ns
     - 1.79 ns
     - 1.19 ns
   * - HCLK
     - 2.98 ns
     - 1.63 ns
     - 1.09 ns
     - 2.88 ns
     - 1.57 ns
     - 1.06 ns
   * - TBCLK
     - 2.80 ns
     - 1.51 ns
     - 1.00 ns
     - 2.63 ns
     - 1.42 ns
     - 0.95 ns
   * - SCAN_CLK (shift)
     - 3.39 ns
     - 1.88 ns
     - 1.25 ns
     - 3.30 ns
     - 1.85 ns
     - 1.23 ns

The figures are sign-off's mean clock arrival over the registers, in
S12 for release 1.4 and in S11 (layout G9) for release
2.2. SCAN_CLK reads the same in capture. Inside the block CORE_CLK spreads by
0.530 ns at ss in release 1.4 (latest register
3.540 ns), and SCAN_CLK in shift by
0.530 ns over all three trees (latest register
3.609 ns), from the project's clock report on
R14. The spread of the 90 MHz grade is given under its
own heading.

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
  flag (u_host.held_valid) and hreadyout take hresetn directly. The release
  is timed as a bus input (11.4 ns after the HCLK edge at most, 0 ns at
  least), and the bridge follows the slave's synchronous copy, not the port.
  The slave leaves reset three HCLK edges after release and holds a transfer
  started in that time with wait states until the bridge has seen the
  release, two core cycles later.
* tb_rst_n drops time-valid at once and clears the counter once the core's
  view of valid, returned to TBCLK, reads low. The core then disarms every
  match register and sets each channel's TBRST flag. A TBCTRL write made
  while tb_rst_n is low takes effect after the release.

All three resets must be held high during scan shift and capture. scan_mode
holds the synchronized copies inactive, but the first two flops of each reset
synchronizer, u_host.core_caught and u_host.held_valid (in the 90 MHz grade
also u_host.ready_q) are cleared or set by the ports directly and sit in the
scan chains.

Asynchronous inputs
-------------------

ch_in[31:0] enter one two-flop synchronizer per channel, and core_rst_n and
tb_rst_n enter their own synchronizers and the reset synchronizer of the
TBCTRL load handshake (core_rst_n also the slave's flag). The block bounds
each of these paths with a maximum delay of 12.6 ns and checks no hold on
them. In sign-off's setup report of func at ss the longest ch_in path takes
2.242 ns in release 1.4 (S12) and
3.383 ns in release 2.2 (S11). In the Liberty models
the bounds come out as setup arcs against the clocks of the flops that each
input reaches (ch_in against core_clk, core_rst_n against core_clk and hclk,
tb_rst_n against tb_clk and core_clk), and the top leaves these inputs
unclocked, so the arcs time nothing there.

hresetn is asserted asynchronously and released on an HCLK edge, as AHB-Lite
requires. The block times the release as an HCLK bus input with the AHB-Lite
budget, at u_host.held_valid (recovery and removal) and through to
hreadyout, and the Liberty models carry setup and hold arcs from hresetn
against hclk. The top must drive hresetn from an HCLK register (or a reset
synchronizer on HCLK) and time it into these arcs like hsel. Only the two
stages of the HCLK reset synchronizer keep an exception (no removal check,
see Exceptions).

Scan
----

There are 16 chains, from scan_in[k] to scan_out[k], of at most 450 flops
each. In release 1.4 they hold 77 to
434 flops (R14) and in release 2.2
77 to 434 flops (G9), as counted by the project's scan shift check, which
shifts every chain end to end. The flow writes the exact list as scan_chains.txt in
build/flow/results/sky130hd/detmold_tpu/base (copied to build/flow by ``make
place``), with each flop and its clock. The 90 MHz grade's list is in
build/grade90/flow/results/sky130hd/detmold_tpu/base.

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

Capture is timed at the same 20 MHz, in a mode of its own. The tester lowers
scan_en before the capture edge and raises it after. Every flop then takes
its functional input, and every clock gate follows its functional enable.
The tester drives ch_in on scan_clk with the same 10 ns budget as the bus
inputs, so the channel synchronizers' first stages capture its values. The
three resets must stay high through capture, as in shift. Every flop, the 37
first stages of the TBCLK crossings included, meets setup and hold in capture
at every corner, so no flop needs to be masked. Sign-off's worst hold in
capture at ff is +0.062 ns in S12
and +0.036 ns in S11. The project's capture test simulates one capture edge
between two shifts on each layout's netlist and checks it at the 69 first
stages (the 32 channel synchronizers and the 37 crossing stages). At-speed
capture on the functional clocks is not timed and not covered.

Scan enable
~~~~~~~~~~~

Capture times scan_en from the port as the tester switches it. The scan
enable stage rebuilds the root of the tree as a placed trunk, which keeps the
tree within the library's 1.5 ns transition limit at every corner.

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
on each release's final layout, extracted at each corner as sign-off
extracts it. Slew is the worst at any input of the tree, SE and SCE pins
included.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (R14)
     - 2.2 (G9)
   * - SE and SCE pins
     - 6,773
     - 6,774
   * - Buffers from the port to a pin
     - 8 to 9
     - 7 to 9
   * - Trunk buffers (buf_16)
     - 18
     - 20
   * - Branches resized to buf_16
     - 0
     - 2
   * - Worst slew in the tree at ss
     - 0.823 ns
     - 0.906 ns
   * - Worst slew in the tree at ff
     - 0.358 ns
     - 0.383 ns
   * - Worst slew at SE and SCE pins at ss
     - 0.782 ns
     - 0.906 ns
   * - Hold at SE and SCE pins at ff
     - +1.199 ns
     - +1.066 ns
   * - Setup at SE and SCE pins at ss
     - +30.944 ns
     - +31.055 ns

The port drives only the root buffer (buf_16), so scan_en can be driven like
any other input (the constraints assume a buf_2). The trunk feeds branches of
buf_8 with at most 16 leaves each, and the leaves (buf_4) drive at most 24
pins each. A branch whose loads read over 1.0 ns at ss is resized to buf_16.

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
inside the block from those points. The drop of the chip grid up to the block
edge belongs to the parent's budget. Sign-off reads these figures, all of them
estimates (see Estimates from the SRAM view):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (S12)
     - 2.2 (S11)
   * - Static IR drop, worse of VDD and VSS, each SRAM at 8 mW
     - 0.24% (4.3 mV)
     - 0.25% (4.5 mV)
   * - Power on the workload run at tt
     - 117.8 mW
     - 125.3 mW
   * - Of it, the SRAMs
     - 96.4 mW
     - 100.9 mW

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
* the power figures, and the SRAMs' share of them in particular
* the IR drop, which assumes 8 mW per SRAM

In the RTL no port reaches an SRAM without a register between, so the port
arcs of the models do not rest on that view.

Views
-----

``make r14-views`` builds release 1.4's layout and writes its views into
build/r14/views, and checks that every file is there and of its kind. ``make
g22-views`` writes the same files for release 2.2, the 90 MHz grade, into
build/g22/views, from G9 and the grade's three SDCs (grade90/constraints).
Both targets wrote and checked all 13 files from R14 and G9, in a clean
clone of 27f84bd.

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
  clock reconvergence credit, which the model cannot see. compare.txt gives
  that difference at each corner: 0.079, 0.041 and 0.025 ns at ss, tt and
  ff on the path to ch_out[12] in release 1.4, and 0.078 ns at ss on the
  path to ch_oe[1] in release 2.2. Input-to-register paths have no such
  credit and read the same in block and model.
* The stand-alone SDCs need ``sdc_corner`` set to ss_100C_1v60, tt_025C_1v80
  or ff_n40C_1v95 before they are read. They name an internal reference
  register per clock and corner, so they go with the block's netlist and
  SPEF, not with the model.
* The SPEF views and the models come from the same extraction as sign-off,
  but from the router's timer, which does not give exactly sign-off's
  figures. compare.txt therefore compares the router against the router, and
  its slacks are not sign-off figures.
* The nominal extraction used at tt stays in the views' work folder
  (build/r14/views_work, build/g22/views_work) and is not a view.

Constraints review
------------------

We read constraints/func.sdc, shift.sdc and capture.sdc, and the 90 MHz
grade's copies in grade90/constraints, against the RTL that they name
(tpu_clock_reset, tpu_reset_sync, tpu_sync2, tpu_ahb_slave, tpu_host_bridge,
tpu_time_base, tpu_time_sync). What each exception matches is taken from
sign-off's constraint audit in S12 and S11, in each mode
at ss. The run records of releases 1.1 and 1.2 tell how the hresetn release
and the capture mode came to be timed as they are now.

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
hresetn                                           func, HCLK       11.4 ns, 0.0 ns
ch_in, core_rst_n, tb_rst_n (hresetn in shift)    func, shift      exception below
scan_mode                                         every mode       case analysis
scan_en                                           func, shift      case analysis
scan_en                                           capture          10.0 ns, 0.0 ns
scan_in                                           func             case analysis at 0
scan_out                                          func             constant 0
scan_clk                                          func             deselected
core_clk, hclk, tb_clk                            shift, capture   deselected
================================================  ===============  ==================

Sign-off's audit lists as inputs without a delay exactly the unbudgeted
inputs of this table that no case analysis holds. Its only unconstrained
endpoints are the 32 ch_in first stages in func and shift, which carry only
the maximum delay. Every path from scan_in ends on a scan data pin, so its
case analysis in func hides nothing.

Exceptions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Exception
     - Covers
     - Reason
     - Width
   * - func and shift, max delay 12.6 ns and no hold from ch_in, core_rst_n and
       tb_rst_n (shift also hresetn)
     - ch_in to the 32 first stages, core_rst_n and tb_rst_n to the first two
       stages of their synchronizers and of the load handshake's reset
       synchronizer (u_clocks.u_load_rst), core_rst_n also to the slave's flag
       (u_host.core_caught)
     - asynchronous ports into two-flop synchronizers
     - exact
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
     - exact for shift
   * - capture, scan_mode at 1
     - the functional clock inputs
     - scan capture
     - exact
   * - capture, core_rst_n, hresetn and tb_rst_n at 1
     - the reset synchronizers' first two stages, u_host.core_caught,
       u_host.held_valid and hreadyout, which scan_mode leaves on the ports
     - the tester holds the resets high through scan test
     - exact

In shift the timer still checks the functional D paths, so the shift
exception leaves out only the 37 crossing pins, and the capture mode times
them (see Scan).

The 12.6 ns bounds (11.1 ns in the 90 MHz grade) are no looser than their
reasons. The Gray bound stays just under one core cycle, and the held
configuration words need only settle within two TBCLK edges.

90 MHz grade
------------

The 90 MHz grade, ``detmold_tpu_90``, is the same hard block for the faster
part of the microcontroller: the same cell name, outline (2778.4 x 1994.96
um), pins, supply straps, 16 scan chains and cycle behaviour at every port,
so that the chip can take either grade in the same place. Everything in the
sections above holds for it, with the differences listed here. Release 2.2
is its current release. Each figure here names its run, G9 (the grade's
final layout) or S11 (its sign-off run).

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

Insertion delay at the registers, from the project's clock report on G9
(``make g22-checks``) with the extraction of each corner, latest register and
spread:

.. list-table::
   :header-rows: 1

   * - Clock
     - ss
     - tt
     - ff
   * - CORE_CLK
     - 3.399 ns (skew 0.524)
     - 1.914 ns (0.323)
     - 1.262 ns (0.206)
   * - HCLK
     - 2.885 ns (0.073)
     - 1.577 ns (0.046)
     - 1.060 ns (0.036)
   * - TBCLK
     - 2.629 ns (0.010)
     - 1.420 ns (0.005)
     - 0.946 ns (0.006)
   * - SCAN_CLK, shift and capture
     - 3.511 ns (0.572)
     - 1.977 ns (0.374)
     - 1.304 ns (0.233)

The grade's CORE_CLK tree is its own (grade90/flow): a placed trunk of
clkinv_16 from the root multiplexer to three taps at the centroids of the
registers, the SRAM clock pins of the code store and parameter RAM and their
read registers on branches of their own padded to the registers' mean, and
HCLK and TBCLK delayed at the root towards CORE_CLK's arrival. HCLK's mean
arrival at ss is 0.33 ns ahead of CORE_CLK's (S11, see Clocks). The block
times every path between the two as a one-core-cycle path, so that offset is
inside the crossing margins below.

The table gives the worst slack between CORE_CLK and HCLK in func on G9,
from ``make g22-crossing-margins`` (OpenROAD's timer on the final DEF with
an extraction of each corner as sign-off makes it, one corner a session).

=======================  =========  =========  =========
Path, check              ss         tt         ff
=======================  =========  =========  =========
CORE_CLK to HCLK, setup  +5.822 ns  +8.003 ns  +8.904 ns
CORE_CLK to HCLK, hold   +0.908 ns  +0.440 ns  +0.235 ns
HCLK to CORE_CLK, setup  +5.341 ns  +8.033 ns  +9.012 ns
HCLK to CORE_CLK, hold   +1.042 ns  +0.435 ns  +0.241 ns
=======================  =========  =========  =========

So hclk may arrive at the pins at most 0.235 ns after core_clk and at most
0.241 ns before it. At ff the hold paths are the bridge's interrupt set flags
into the IRQ status register (CORE_CLK to HCLK) and the slave's write data
into the bridge (HCLK to CORE_CLK).

hreadyout
~~~~~~~~~

In the 90 MHz grade hreadyout comes from ``u_host.ready_q``, an HCLK register
that hresetn sets asynchronously, ORed with the assertion of hresetn itself:

* While hresetn is low, hreadyout is 1 at once, through the gate, and stays
  1 once ready_q is set.
* The release of hresetn cannot change hreadyout through the gate, because
  ready_q is already 1. From then on hreadyout follows ready_q, which
  changes only on HCLK edges, so no bus input reaches it through logic in
  the same cycle. In the 79 MHz grade hresetn and the slave's state reach
  hreadyout through gates. At 22.222 ns such a path from a bus input to a bus
  output has no room, because the input and output budgets (11.4 and 10.1
  ns) and HCLK's setup uncertainty (0.8 ns) already leave -0.08 ns.
* Cycle by cycle hreadyout is the same as in the 79 MHz grade: ready_q takes
  the value the 79 MHz slave's logic drives in the next cycle. A lockstep
  comparison of the two slaves (``make grade90-ready-compare``, five seeds of
  200,000 HCLK cycles with random transfers and resets) finds no mismatch,
  and it rejects three broken copies (``make grade90-ready-broken``).

The SDCs of func and shift carry one false path, from hresetn to hreadyout,
with that reason: the only path through the gate is the assertion, which is
asynchronous by the AHB-Lite definition. hresetn is still timed as an HCLK
bus input at u_host.held_valid and ready_q (recovery and removal), and the
grade's Liberty views carry them as setup and hold arcs against hclk. The
views also carry the gate as a combinational arc from hresetn to hreadyout
(negative unate, the assertion), and the top gives that arc the same false
path as the block's SDC. The top drives hresetn from an HCLK register, as
for the 79 MHz grade.

What else differs
~~~~~~~~~~~~~~~~~

* RTL: only the AHB slave changes (hreadyout, above). grade90/rtl holds the
  grade's AHB slave alone, and every other module is rtl/'s.
* Layout: the grade is synthesized separately and laid out with the grade's
  flow (grade90/flow) in the same floorplan. The core reset is a placed tree of
  inverters from its synchronizer (worst recovery at ss +6.42 ns, S11), the
  code store's read into the register banks' read address (the DE read) has
  a placed and sized driver chain, and the channel outputs to the east pins
  are driven as a designed strip.
* Size: 31,305 cells synthesized and 38,124 standard cells placed (S11),
  against 28,912 and 36,473 in release 1.4 (S12), in the same core.
