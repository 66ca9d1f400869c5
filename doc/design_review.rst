Design review
=============

The plan was reviewed against the requirements before design work started.
Each row below is a case, worked through step by step, in which the plan as
it then stood failed. The fix is now in the plan and, where it changes what is
seen at the ports, in the interface note. A second review of the fixed plan
found six more cases (R2 rows), most of them around resets of one domain
alone. The constraints review of release 1.0 added two more: C-1, fixed in
release 1.1, and C-2, closed in release 1.2. C-3 is a fault of release 1.2's
sign-off configuration.

The last two columns name the testbench run, sign-off check or own script
that must show the fix, and whether it has been run. Bench figures come
from the runs of commit bf2d273; sign-off items name the run record.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 20 7

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR-1
     - With every channel busy and the host reading PRAM back to back, each
       read took a host slot and threads issued about 900 of 1,000 cycles.
     - serious
     - Host reads use port 1 in any cycle. Host PRAM writes use a cycle with
       no LD or ST in EX and force a slot only after 8 cycles. Only code
       writes take a slot.
     - workload run, FIGURE issue_per_kcycle = 1000
     - bench run passes (1000)
   * - DR-2
     - A host channel-register read and a thread's RDC needed the one channel
       read multiplexer in the same cycle.
     - serious
     - Host reads of channel registers have their own multiplexer.
     - host run, back-to-back channel reads against 32 busy threads
     - bench run passes
   * - DR-3
     - A thread reads a status or control word in OP and writes it in ME. An
       edge, match or host write in between was lost.
     - serious
     - Flags are set by hardware only and cleared by W1C. A host write to
       channel k masks thread k and waits until it has nothing in flight.
     - channel run, edges and host writes at every offset from OP to ME
     - bench runs pass
   * - DR-4
     - Six high threads busy, one middle and one low ready. Both lower levels
       and a host slot claimed the same slot, and the middle level could
       starve.
     - serious
     - One counter per lower level, cleared by its own grant. Precedence
       starved middle, starved low, forced host slot, then normal. Host slots
       are not counted, and the low level waits 7 in the tie.
     - scheduler run, that mix with and without host slots
     - bench run passes (waits 6 and 6)
   * - DR-5
     - The plan had the macro pin faces wrong (port 0 on south and west, port
       1 on north and east, the bank read address on three faces).
     - serious
     - Pin faces taken from the LEFs. 80 um gaps, 40 um channels west of the
       rows and above the upper row, banks in N or FN with DE and OP logic
       to the east.
     - floorplan script in CI, sign-off placement and routing, ss timing of
       the DE path to addr1
     - floorplan check passes; routed with no DRC violation (R3 and release 1.0)
   * - DR-6
     - Port 1 of six macros tied off left six clk1 pins unclocked, which fails
       the constrained check in both modes.
     - serious
     - Port 1 is the host read port, and every clk1 is on the CORE_CLK tree.
     - sign-off early run (constrained) on the first placed layout
     - sign-off constrained passes (R3 and release 1.0)
   * - DR-7
     - tb_rst_n alone at time 0xA00000 with a match armed at 0xC00000. The
       count restarted at 0 and the match fired about 105 ms early, and the
       asynchronous clear broke the one-bit Gray step.
     - serious
     - Valid falls first and the Gray register clears one TBCLK edge later.
       The fall of valid disarms every match and sets TBRST in every channel.
     - reset_tb run, matches on both sides of 0x800000, resets at random
       phases and with a slow core clock
     - bench run passes
   * - DR-8
     - core_rst_n during a waiting PRAM access held hreadyout low for the whole
       reset, and the clear reached SRAM address and write-enable registers at
       different times.
     - serious
     - The slave sees the core reset through a synchronizer and ends the
       transfer with ERROR. SRAM-driving registers clear from a synchronously
       asserted copy.
     - reset_core run, reset at every offset of PRAM and code accesses, full
       readback, access in the first cycle after release
     - bench run passes
   * - DR-9
     - hresetn pulsed during a slot. The core finished the slot, and its
       completion answered the first transfer after release with another
       word's data.
     - serious
     - The bridge sees hresetn through a synchronizer and discards that
       completion. Requests carry a sequence bit.
     - reset_host run, pulses of 1 to 6 HCLK cycles at every core cycle of a
       read, then a read of another word
     - bench run passes
   * - DR-10
     - In shift the short TBCLK tree put its chain's scan port registers about
       2.3 ns from SCAN_CLK's mean arrival, against 1.5 ns, and made the Gray
       paths fail hold.
     - serious
     - All trees built to one insertion target, TBCLK within 0.7 ns of
       CORE_CLK. Functional D paths disabled by scan_en in shift.
     - sign-off clocks and slack in shift, own insertion and skew script
     - closed: scan input of the TBCLK multiplexer delayed; SCAN_CLK skew 0.35 ns at ss, shift hold and clocks pass in sign-off (R6)
   * - DR-11
     - A stock tree to an event unit spread over 1,000 um of the east edge came
       to about 4.2 ns at ss, and a 24-flop gate leaf to about 197 ps of slew.
     - serious
     - Channel pins on the southern 600 um. A placed clkbuf_16 trunk in
       segments of about 1 mm. At most 16 flops a clock gate.
     - own insertion and skew script at every corner, sign-off clocks
     - closed: CORE_CLK 3.69 ns at ss, skew 0.35 ns, clock-pin slew 130 ps at tt (R6)
   * - DR-12
     - Fed over whole met5 straps the grid showed little drop. Fed at the
       strap ends, the middle macros dropped about 2% in met5 alone.
     - serious
     - IR judged with sources at the met5 strap ends and each SRAM at 8 mW.
       met5 straps sized for that (3.2 um at 27.2 um).
     - sign-off ir
     - passes, 0.25% of the supply (R1)
   * - DR-13
     - The SRAMs' 0.04 ns slew limit on address and write-mask pins is met
       by no cell and stalls the repair.
     - minor
     - Run-time Liberty copy without the limit, so the view's default of
       0.5 ns holds those pins as it holds the macro's other inputs.
     - sign-off electrical at ss
     - closed: SRAM pins pass, no pin over 1.5 ns after the ECO on sign-off's extraction (R6)
   * - DR-14
     - A prescaler change from 7 to 8 could be sampled half changed in TBCLK,
       and the crossing had no qualifier.
     - minor
     - The held word is copied on a load toggle through tpu_sync2 at a
       prescaler boundary.
     - sign-off crossings, timebase run changing the prescaler at random
       TBCLK phases
     - timebase run and sign-off crossings pass (R3 and release 1.0)
   * - DR-15
     - htrans[0] and hsize[2] drove nothing after synthesis, and scan_out
       toggled unconstrained in func.
     - minor
     - hsize[2] rejects wide transfers. htrans[0] is listed as an unread
       input with its reason. scan_out is gated by scan_mode.
     - sign-off structure and constrained
     - sign-off structure and constrained pass (R3 and release 1.0)
   * - DR-16
     - Chains kept strictly within one domain left about 6,300 CORE_CLK places
       for up to 6,200 flops.
     - minor
     - A chain may cross domains once, through a lockup latch.
     - own scan shift simulation through every chain, chain lengths in the CI
       floorplan check
     - all 16 chains shift end to end on the final netlist (R3 and release 1.0)
   * - R2-1
     - A host write to a channel whose thread polls alone never completes.
       The thread is granted again every sixth cycle and is never outside SEL
       to ME.
     - serious
     - Thread k is masked as soon as the write is pending. The write waits
       for its instructions to leave ME, is done, and thread k is unmasked.
     - host run, channel write to a thread polling alone
     - bench run passes
   * - R2-2
     - core_rst_n alone or hresetn alone leaves the bridge's sequence bits out
       of step, and it repeats an old host write.
     - serious
     - After either reset the bridge copies req_toggle into its last-seen bit
       and ack_toggle before taking a request. The slave opens no request
       until bridge_ready is 1.
     - reset_core and reset_host runs, a write in the first cycle after
       release
     - bench runs pass
   * - R2-3
     - Asynchronous reset assertion clears upstream registers at different
       times, and an SRAM-driving register captures a partly cleared address.
     - serious
     - Every register but ch_out, ch_oe and the time-valid flag clears from
       the synchronously asserted copy, so all clear on one edge.
     - reset_core run with full readback, sign-off slack (recovery and
       removal)
     - bench run passes, but a zero-delay simulation clears all bits
       together and cannot show the tear; sign-off recovery and removal
       pass (R3 and release 1.0)
   * - R2-4
     - After tb_rst_n alone the time base may stay disabled, depending on
       whether the number of TBCTRL loads was odd or even.
     - serious
     - After each TBCLK reset the held configuration is copied once, whatever
       the toggle shows, before valid rises.
     - reset_tb run after odd and even numbers of loads
     - bench run passes
   * - R2-5
     - A running thread arms a match computed from the old time after a
       time-base reset, and it fires at once.
     - serious
     - A write arms a match register only while TBRST is clear. The restart
       service clears TBRST before writing new matches.
     - reset_tb run, thread writing matches across the reset
     - bench run passes
   * - R2-6
     - With a slow core clock a short time-base reset is not seen, and old
       matches fire.
     - serious
     - Valid stays low and the counter at 0 until the core's synchronized
       valid has come back low to TBCLK through a synchronizer.
     - reset_tb run with the core clock slower than TBCLK, short reset pulses
     - bench run passes
   * - C-1
     - hresetn is released on an HCLK edge, but the constraints took it as
       asynchronous. The removal at u_host.held_valid, which it clears
       directly, and its path to hreadyout went unchecked, and timed as a bus
       input its path into the bridge's CORE_CLK synchronizer missed by 1.35
       ns at ss.
     - serious
     - hresetn takes the AHB-Lite input budget. The bridge's synchronizer
       takes the slave's synchronized reset instead of the port, and a delay
       cell gives held_valid's clear pin removal margin (ECO on R6).
     - sign-off slack (removal, recovery, hreadyout and the bridge path at
       ss, tt and ff), reset_host and reset_host_release runs
     - sign-off slack passes at ss, tt and ff (R8: removal +0.151 ns at ff,
       bridge path +8.110 ns at ss) and both bench runs pass on the 1.1
       RTL; the bench cannot tell the 1.1 RTL from 1.0's, see the release
       1.1 record
   * - C-2
     - No mode timed scan capture. Shift holds scan_en at 1, so the clock
       gates' enable checks went unchecked, and the shift exception left the
       37 functional D pins of the TBCLK crossings' first stages without a
       hold check. On R3's layout 24 of them missed hold at ff.
     - serious
     - A capture mode (scan_mode 1, scan_en 0) on SCAN_CLK at 20 MHz, with
       ch_in timed as a tester input, the resets held high and no exception
       on the first stages. The ECO repairs every first stage that misses
       hold in capture.
     - sign-off slack in capture at ss, tt and ff, the capture test through
       all 16 chains, the hold report's scan capture class
     - sign-off slack passes in capture on release 1.1's layout (R9: worst
       first stage +0.057 ns at ff), so the ECO adds no cell; capture test
       passes on the 1.2 netlist and fails on a planted swap
   * - C-3
     - Release 1.2's sign-off configuration took release 1.1's layout as the
       start of its frozen check. The capture stage changed no cell, so that
       start was also the final layout, and the check refused to compare
       them ("frozen.start is the final layout itself", R10 and the release
       run at 6b5fc85). cells_added could not be read, and release 1.2 was
       not signed off.
     - medium
     - The frozen check starts at release 1.0's layout (R6), the frozen
       design that make rebuilds, with release 1.1's exception for the
       bridge synchronizer. Its goals bound both ECOs together: one cell
       added and three nets rerouted at most.
     - sign-off frozen and goals on release 1.2's layout
     - R11: frozen 6 of 6, cells_added 1, nets_rerouted 3, SIGNOFF PASS

The review also recomputed and found sound the outline arithmetic, six-cycle
reissue without forwarding, the SRAM half-cycle reads in DE, OP and ME, the
9-cycle latency count, the 12.6 ns bound on the Gray bus, the reached compare
across the 2^24 wrap and with a slow core clock, the I/O budgets, and the
32-channel bound set by the 256-word banks.

Speed grade review
------------------

The plan's 90 MHz grade was worked against its budgets by a reader who had
no part in it. Each finding below is measured on the trial layout T1
(release 1.1's RTL synthesized and laid out at 90 MHz through global
routing), and its fix comes with the grade.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 20 7

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - SG-1
     - The plan moved out_level and oe_level to the east pins. The match
       compare that loads out_level and the 6.3 ns port budget share
       15.12 ns from time_copy to the pin wherever the register sits, so the
       move puts the strip's wire into the compare cycle.
     - serious
     - The registers stay where both cycles keep margin, and the strip is a
       designed route.
     - T1: compare cycle and register-to-pin cycle with the strip's share;
       the grade's sign-off slack on ch_out and ch_oe
     - Closed. T1: compare +1.120 ns, ch_out +1.032 ns, ch_oe +1.076 ns.
       S5 (whole sign-off run on the grade's routed layout, ss, 5% OCV):
       compare (time_copy to out_level) +1.107 ns, ch_out +1.115 ns,
       ch_oe +0.839 ns, with out_level and oe_level in their channels and
       the strip driven as a designed route (grade90/flow/channel_strip.tcl)
   * - SG-2
     - dout is timed from the falling edge, so every SRAM read has half a
       period, 5.16 ns at 90 MHz. Release 1.1's capture slack implied a
       5.46 ns read.
     - serious
     - A budget row for SRAM reads; code store, multiplexer and banks placed
       for the DE read, or the code store clock moved earlier once its FE
       address path is checked.
     - T1: every SRAM read by macro and stage; the grade's sign-off slack
     - Closed without the fallback. T1: +1.355 ns at global route, about
       -0.01 ns routed (estimate). With the placed and sized driver chain
       (grade90/flow/de_read.tcl) S5 reads the DE read at +1.737 ns at ss
       (code bank 0 dout0[19] to bank B addr1[2]), an estimate since it
       rests on the SRAMs' typical view; the code store clock is not moved
   * - SG-3
     - SCAN_CLK reaches CORE_CLK's sinks 0.08 ns after CORE_CLK, so an east
       branch at 3.75 ns passes CORE_CLK and puts SCAN_CLK at 3.83 ns.
     - medium
     - The east branch is budgeted at 3.72 ns at ss.
     - own clock report in func, shift and capture at ss, tt and ff
     - Closed. T1: CORE_CLK 3.922 ns and SCAN_CLK 3.984 ns at ss. The
       grade's own trunk and SRAM branches (grade90/flow) give 3.282 ns and
       3.380 ns at ss, skew 0.400 and 0.418 ns, in func, shift and capture
       (own clock report on the final layouts of S5 and G6); the east
       branch was not needed
   * - SG-4
     - hresetn to hreadyout is also bounded in shift: 11.1 - 10.0 - 2.03 =
       -0.93 ns.
     - medium
     - hreadyout from an HCLK register set asynchronously by hresetn, which
       removes the path in both modes.
     - the grade's sign-off slack in shift; the locked bench's host reset
       runs
     - Closed. T1: -1.603 ns in func and -0.090 ns in shift. The grade's
       hreadyout comes from ready_q (grade90/rtl/tpu_ahb_slave.sv), and
       of the bus inputs only hresetn reaches it through logic, through
       the OR gate that raises the port as hresetn asserts
       (hreadyout = ready_q | !hresetn). That path has one false path in
       func and in shift, with its reason in the grade's constraints
       (ready_q is set while hresetn is low, so the release never changes
       the port through the gate), and the lockstep comparison of the AHB
       slaves (``make grade90-ready-compare``, which rejects a copy without
       the gate) covers the gate. S5 reads hreadyout's output setup at
       +9.357 ns (from ready_q) at ss in func, and the bench's host reset
       runs pass at 11.111 and 12.658 ns
   * - SG-5
     - The plan's CORE_CLK to HCLK row left out HCLK's 0.8 ns uncertainty.
     - minor
     - Rows of 10.31 ns (CORE_CLK to HCLK) and 10.71 ns (HCLK to CORE_CLK).
     - T1: crossing paths in both directions
     - Closed. T1: +4.831 ns and +4.701 ns; the final layout's margins
       are in the integration notes (section 90 MHz grade)
