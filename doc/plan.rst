Detmold-TPU design plan
=======================

Detmold-TPU is a 32-channel multithreaded timer processing unit for an
automotive microcontroller, built in sky130 (sky130_fd_sc_hd cells and
sky130_sram_macros) for a 79 MHz core clock. One thread serves each channel.
The threads share a six-stage barrel pipeline around a 24-bit ALU, and each
channel has its own match, capture, filter and output logic next to its pins.
The block is implemented flat as one level, ``detmold_tpu``. What is seen at
the ports and registers is specified in the interface note; this plan covers
how the block is built.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Domain
     - Contents
   * - u_clocks
     - tpu_clock_reset
     - all
     - scan clock multiplexers at each tree root, one reset synchronizer per
       domain
   * - u_host
     - tpu_ahb_slave
     - HCLK
     - AHB-Lite slave, address decode, HCLK half of the host bridge, HCLK
       phase toggle
   * - u_irq
     - tpu_request_lines
     - HCLK
     - 32 interrupt and 32 DMA flags with enables
   * - u_bridge
     - tpu_host_bridge
     - CORE_CLK
     - core half of the host bridge, host slot requests, core global registers,
       held request-line pulses
   * - u_sched
     - tpu_scheduler
     - CORE_CLK
     - thread state, eligibility, three priority levels, round robin,
       starvation counters, in-flight mask
   * - u_pipe
     - tpu_pipeline
     - CORE_CLK
     - FE to WB stages, decode, program counters, u_alu (tpu_alu)
   * - u_code
     - tpu_code_store
     - CORE_CLK
     - four 512x32 SRAMs, 2,048 instructions
   * - u_pram
     - tpu_param_ram
     - CORE_CLK
     - two 512x32 SRAMs, 1,024 words
   * - u_regs
     - tpu_reg_banks
     - CORE_CLK
     - two 256x32 SRAMs, bank A and bank B, eight registers per thread
   * - u_tbase
     - tpu_time_base
     - TBCLK
     - configuration copy, prescaler, 24-bit counter, registered Gray code,
       time-valid flag
   * - u_tsync
     - tpu_time_sync
     - CORE_CLK
     - TBCTRL and its load toggle, Gray synchronizers, Gray to binary
   * - u_events
     - tpu_event_unit
     - CORE_CLK
     - u_chan[0..31] (tpu_channel), four registered copies of the time base,
       registered thread and host read multiplexers, write decode

Wrappers hide every library cell that the RTL names: tpu_sram_512x32,
tpu_sram_256x32, tpu_sync2, tpu_clock_gate (sdlclkp), tpu_clock_mux (mux2,
kept by the flow) and tpu_reset_sync. The package tpu_pkg holds NUM_CHANNELS
(32), the opcodes and the register indices.

Pipeline
--------

The scheduler grants one thread or one host slot per core cycle (SEL). The
six stages follow it without stalls, so a thread granted in cycle c is in FE at
c+1, DE at c+2, OP at c+3, EX at c+4, ME at c+5 and WB at c+6. An SRAM
registers its address and control on the rising edge and gives read data after
the falling edge, so every SRAM access spans the cycle that drives its pins and
the next one.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - SEL
     - eligibility, level choice, round robin, starvation counters; the grant is
       registered into FE
   * - FE
     - PC of the granted thread (ENTRY when the grant starts a service) drives
       code-store port 0; in a host slot with a code write pending, port 0
       writes the host word instead
   * - DE
     - instruction arrives, 4:1 bank multiplexer, operand B select decoded;
       {thread, RS1} drives bank A port 1 and {thread, RS2} bank B port 1
   * - OP
     - decode, register data and the sign-extended immediate selected into the
       operand registers; for RDC the event unit registers the own channel's
       register or time
   * - EX
     - ALU, or for RDC the event unit's read register, into the result;
       branch condition and next PC written to the thread's PC; END clears
       the running flag; LD and ST drive PRAM port 0 with (RS1 + OFFSET) mod
       1024; otherwise a pending host PRAM write may use port 0
   * - ME
     - LD data arrives; WRC writes the channel register; otherwise a pending
       host channel write may use the write port
   * - WB
     - result written to port 0 of both register banks at {thread, RD}

Thread k's next grant comes at c+6 at the earliest. Its next PC was written at
the end of EX (c+4) and its register write was captured at the end of WB
(c+6) and done at the falling edge in c+7, before its next DE drives the read
address at c+8. No forwarding exists.

Unit boundaries
---------------

Signals are named from the unit that drives them. N is NUM_CHANNELS. All
CORE_CLK signals change only on core edges; HCLK signals only on HCLK edges.

tpu_clock_reset
~~~~~~~~~~~~~~~

* In: core_clk, hclk, tb_clk, scan_clk, scan_mode, core_rst_n, hresetn,
  tb_rst_n.
* Out: core_clk_root, hclk_root, tb_clk_root (scan_mode selects scan_clk);
  core_rst_async_n, core_rst_sync_n, host_rst_sync_n, tb_rst_async_n,
  tb_rst_sync_n.

tpu_reset_sync has two flops with asynchronous clear and D tied high
(released two edges after the port), then a third flop without reset that
copies the second, so its output asserts and releases on a clock edge. The
asynchronous output is the second flop, the synchronous one the third. Both
are forced inactive (high) while scan_mode is 1.

Every flop of a domain is cleared through its asynchronous clear pin from the
synchronous copy, except ch_out, ch_oe (core) and the time-valid flag (TBCLK),
which use the asynchronous copy. Reset assertion is then timed as recovery and
removal, and every SRAM-driving register clears on the same edge.

tpu_ahb_slave and tpu_host_bridge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

HCLK to core, held stable while a request is open:

* req_toggle: flips once per request
* req_addr[13:2], req_write, req_wdata[31:0], req_wmask[3:0] (byte lanes of a
  write)
* hclk_phase: flips on every HCLK edge

Core to HCLK, changed only on the core edge that coincides with an HCLK rising
edge, so each value is held for two core cycles:

* ack_toggle: made equal to req_toggle when a request completes
* ack_rdata[31:0]
* bridge_ready: the bridge is out of core reset, has seen the host reset
  released, and has resynchronized its toggles
* irq_set[N-1:0], dma_set[N-1:0]: set requests collected since the last
  aligned edge, each held for exactly one HCLK cycle

The bridge samples hclk_phase every cycle. A change between two samples shows
that the previous core edge was aligned with an HCLK edge, so the next aligned
edge is two cycles on. The request-line block samples the held set requests
once per HCLK edge.

Sequence bits and resets:

* The slave flips req_toggle when it opens a request and completes the
  transfer when ack_toggle equals req_toggle.
* After core reset, and while its host reset synchronizer shows reset, the bridge
  copies req_toggle into its last-seen bit and into ack_toggle every cycle,
  takes no request, and keeps bridge_ready low. It raises bridge_ready one
  aligned edge after both have ended. A completion of a request taken before
  hresetn is discarded.
* The slave opens a core request only while bridge_ready is 1, holding the
  transfer with wait states otherwise. It sees core_rst_n through a flag
  (core_caught) that the port clears at once, followed by a tpu_sync2 on
  HCLK, so that a reset pulse between two HCLK edges, which resets the core
  and the bridge, is seen before the bridge can answer again. While the
  synchronizer shows reset, and for two HCLK cycles after, core-range
  transfers get ERROR, and a waiting one ends with ERROR.

So after either reset both toggles agree before a request can be opened, and
no old request is repeated.

Request-line registers: the slave passes IRQ and DMA register accesses to
tpu_request_lines (sel, write, index[1:0], wdata) and takes its rdata.

tpu_host_bridge and the core
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signals
     - Between
     - Meaning
   * - cs_rd_en, cs_rd_addr[10:0]; cs_rd_data[31:0]
     - bridge, u_code port 1
     - host code read; data registered in u_code, valid from cycle t+2 for
       cs_rd_en in cycle t
   * - pr_rd_en, pr_rd_addr[9:0]; pr_rd_data[31:0]
     - bridge, u_pram port 1
     - host PRAM read, data timed as for the code store; not issued in a
       cycle with pr_wr_active and pr_wr_addr equal to its address, when the
       bridge takes pr_wr_data as the read's data one cycle later than port 1
       would give it
   * - pr_wr_active, pr_wr_addr[9:0], pr_wr_data[31:0]
     - u_pipe to bridge
     - PRAM port 0 writes this word in this cycle (a thread ST, whole word,
       while a host read waits, since host writes go through the bridge
       one at a time)
   * - cw_req, cw_addr[10:0], cw_data[31:0], cw_wmask[3:0]; cw_done
     - bridge, u_sched and u_pipe
     - host code write: served in a host slot's FE
   * - pw_req, pw_addr[9:0], pw_data[31:0], pw_wmask[3:0]; pw_done
     - bridge, u_sched and u_pipe
     - host PRAM write: served in a cycle whose EX holds no LD or ST
   * - chw_req, chw_chan[4:0], chw_idx[3:0], chw_data[31:0]; chw_done
     - bridge, u_sched and u_pipe
     - host channel write: thread chw_chan masked; done when it has nothing in
       flight and ME writes no channel register
   * - chr_chan[4:0], chr_idx[3:0]; chr_data[31:0]
     - bridge, u_events
     - host channel read; chr_data is registered in u_events and shows in
       cycle t+1 the register selected in cycle t
   * - tb_cfg_wr, tb_cfg_wdata[15:0]; tb_loading
     - bridge, u_tsync
     - TBCTRL write, TBSTAT.LOADING
   * - tb_valid, tb_time[23:0]
     - u_events to bridge
     - TBSTAT.VALID and TIME, time copy 0
   * - running[N-1:0], issued
     - u_sched to bridge
     - RUNNING register, issue counter
   * - pending[N-1:0]
     - u_events to bridge
     - PENDING register
   * - irq_pulse[N-1:0], dma_pulse[N-1:0]
     - u_events to bridge
     - one-cycle set requests from OUTCTL writes

The done signals are one-cycle pulses. A request stays asserted and unchanged
until its done pulse.

The bridge's read-data register (rdata_q) loads only from registers: the
registered port-1 data, chr_data, and its own register of the global read
multiplexer, which is loaded in the first cycle of an access. It is cleared
while the bridge is idle, so a write leaves it at 0 and no done pulse or
address decode reaches its input. A channel or global register is sampled
at the end of the first cycle of the access. Without contention a code-store
or PRAM read takes 6 HCLK cycles and a channel or global register read 5,
against the bound of 8. The second register costs the register reads no HCLK
cycle, because it falls in the wait for the aligned edge.

tpu_scheduler
~~~~~~~~~~~~~

* In: pending, enable (CTRL.EN) and prio (CTRL.PRIO) per channel from
  u_events; end_valid and end_tid from EX; cw_req, pw_req, chw_req and
  chw_chan from the bridge; cw_done, pw_done, chw_done.
* Out, registered: fe_valid, fe_tid[4:0], fe_start (the grant starts a
  service), fe_host (a host slot); inflight[N-1:0] (threads in FE to ME);
  running[N-1:0]; issued (a thread was granted).

A thread is eligible when (running or pending) and enable and not inflight and
not masked by chw_req. A granted idle thread becomes running. END in EX clears
running at the end of EX. The host wait counter counts cycles in which a host
request (cw, pw or chw) is open and no host slot is granted; at 8 it forces a
host slot and restarts. A host slot is also granted when a code write waits
and no thread is eligible.

tpu_pipeline
~~~~~~~~~~~~

* In: the FE registers above; entry[N][10:0] from u_events; the SRAM read data;
  rd_data[23:0] from u_events (thread channel read, registered in u_events at
  the end of OP from rd_chan and rd_idx, used in EX); host write requests;
  inflight.
* Out: code-store port 0, bank A and B port 1 reads, bank write port 0, PRAM
  port 0 (en, we, wmask, addr, wdata); rd_chan, rd_idx; the channel write port
  wr_en, wr_chan[4:0], wr_idx[3:0], wr_data[31:0]; end_valid, end_tid;
  pr_wr_active, pr_wr_addr; cw_done, pw_done, chw_done.

Memories (tpu_code_store, tpu_param_ram, tpu_reg_banks)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each presents ports with a one-cycle read: en, we, wmask[3:0], addr, wdata in
cycle t give rdata after the falling edge of cycle t+1, valid until the next
rising edge. The store decodes its bank from the top address bits and selects
rdata by a registered copy of them. Port 1 of the code store and the PRAM
(host reads) is registered once more, on the rising edge that ends cycle t+1,
so its rdata is valid for the whole of cycle t+2. Register banks: one write
port (port 0 of both banks, wmask all ones) and read ports A and B (port 1 of
each).

tpu_time_base and tpu_time_sync
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Core to TBCLK: cfg_pre[7:0] and cfg_en, held; cfg_toggle, flipped on each
  load; valid_return, the core's synchronized valid.
* TBCLK to core: gray[23:0] and valid, both registered; cfg_ack, the last
  toggle value that TBCLK has taken.
* u_tsync out: time_binary[23:0], combinational from the Gray synchronizers
  through a shallow XOR tree; valid_return, which is also the core's valid;
  tb_loading (cfg_toggle differs from the synchronized cfg_ack, or the
  load of a core reset is still due).

A load is a TBCTRL write, or the cleared TBCTRL after a core reset. The held
words, the toggle and the acknowledge synchronizer survive a core reset,
since TBCLK may be taking a load at that moment. They clear only while both
core_rst_n and tb_rst_n are low (u_load_rst, fed by the OR of the two
ports), as at power-up. A core reset instead leaves the load of the cleared
TBCTRL due, which goes out once no load is in flight, and a TBCTRL write
waits until it has been taken.

In TBCLK, a configuration copy is taken when the synchronized toggle differs
from cfg_ack, at a prescaler boundary (or at once while the count does not
run), and cfg_ack takes the toggle's value. One copy is also taken after
reset, on the third edge after the synchronous reset copy releases: the first
two edges let the configuration synchronizers settle (settle). Valid is
cleared by the asynchronous reset copy, and rises on the first edge after
that copy at which the counter is 0 and the synchronized valid_return reads
low. The counter runs only while valid and enabled. The counter and the Gray
register have no reset: they clear while valid is low and the synchronized
valid_return reads low, so the core's synchronizers hold valid low before
any Gray bit of the restart arrives, whatever the wire delays within the
crossing bound. The valid_return synchronizer is never reset, so it follows
the core through a time-base reset.

tpu_event_unit and tpu_channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* In: ch_in; time_binary and valid_return (as time_valid) from u_tsync; thread
  read rd_chan, rd_idx; host read chr_chan, chr_idx; the write port from
  u_pipe; scan_en for the clock gates' test enable.
* Out: ch_out, ch_oe; rd_data[23:0] and chr_data[31:0], both registered;
  tb_time and tb_valid (copy 0); pending, enable, prio, entry per channel;
  irq_pulse, dma_pulse.

The unit holds time_copy[4][23:0] and valid_copy[4], one register of each for
eight channels, loaded every cycle from time_binary and time_valid, so the
path from u_tsync has a whole cycle and each copy sits next to its channels.
tb_restart is high for one cycle when the copies first show valid low.
Channel k uses time_copy[k/8] and valid_copy[k/8]. The copies take
time_binary directly, so a channel sees the time one cycle after the second
synchronizer stage.

The thread read register (rd_data) is loaded every cycle from the
multiplexer that rd_chan and rd_idx select in OP, and the host read register
(chr_data) every cycle from chr_chan and chr_idx. The channel registers of
rarely written groups (CTRL, ENTRY, MATCHA, MATCHB, CAPTA, CAPTB) sit behind
tpu_clock_gate cells of at most 16 flops each.

Latency
-------

With the filter bypassed, a transition on ch_in[k] in cycle 0 is taken by the
synchronizer's first flop at edge 1 and its second at edge 2. Edge detection
compares PIN with its registered copy and sets TRANS at edge 3. The request
makes thread k eligible at once, so SEL in cycle 3 registers the grant at
edge 4; FE, DE, OP and EX end at edge 8. That is 9 cycles counting the
asynchronous phase, against the specification's 11.

Clocks, resets and modes
------------------------

The block has three functional clocks on their own ports and a scan clock
that replaces all three in scan shift and capture.

.. list-table::
   :header-rows: 1

   * - Clock (SDC)
     - Port
     - Period
     - Setup uncertainty
     - Domain
   * - CORE_CLK
     - core_clk
     - 12.658 ns
     - 0.4 ns
     - scheduler, pipeline, memories, event unit, core half of the host
       bridge, time-base copies
   * - HCLK
     - hclk
     - 25.316 ns
     - 0.8 ns
     - AHB-Lite slave and request lines
   * - TBCLK
     - tb_clk
     - 50 ns
     - 1.5 ns
     - time base
   * - SCAN_CLK
     - scan_clk
     - 50 ns
     - 1.5 ns
     - every flop, in shift and capture

Hold uncertainty is 50 ps on every clock. The block is constrained in three
modes, each with scan_mode and scan_en set by case analysis. Capture has its
own constraints from release 1.2.

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_mode
     - scan_en
     - Clocks on the trees
   * - func
     - 0
     - 0
     - CORE_CLK, HCLK and TBCLK
   * - shift
     - 1
     - 1
     - SCAN_CLK on all three trees, through the clock multiplexers
   * - capture
     - 1
     - 0
     - SCAN_CLK on all three trees, through the clock multiplexers, with
       every clock gate on its functional enable

CORE_CLK and HCLK are declared on their own ports with rising edges at time
0, as the interface note requires of the clock source. We time every path
between them in both directions and write no exception for them. The timer
then picks the tightest edge pair, which is one core cycle either way. The
core-to-HCLK signals change only on aligned edges and could take two cycles,
but we do not claim that, because a multicycle path would also move the hold
check. Hold between the two domains is met by building both trees to one
insertion delay (see Clock trees).

TBCLK is asynchronous to both. Its crossings are the Gray bus, valid and
cfg_ack into the core, and cfg_pre, cfg_en, cfg_toggle and valid_return into
TBCLK, each into a tpu_sync2 or qualified by a synchronized toggle. They are
bounded by set_max_delay of 12.6 ns, ignoring clock latency, with
set_false_path -hold. The bound is just under one core cycle and far below the
50 ns TBCLK period. A sampled Gray word is then always the old count or the
new one, and the crossing adds no more than the 4 to 5 core cycles that the
interface note states. We use no clock groups, since they would remove the
bound. The asynchronous inputs (ch_in, core_rst_n and tb_rst_n) reach only
synchronizer first stages and get the same bound. hresetn is released on an
HCLK edge, as AHB-Lite requires, so from release 1.1 it carries the bus
inputs' budget instead (see Budgets). Its assertion stays asynchronous.

Each reset port has a tpu_reset_sync in its own domain. Its second flop is
the asynchronous copy (asserted at once, released two edges after the port).
Its third flop, which has no reset, is the synchronous copy, asserted and
released one edge later. Both copies drive asynchronous clear pins. Because
the synchronous copy changes only on a clock edge, its assertion is timed as
recovery and removal just like its release, and every register of the domain
clears on the same edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Synchronizer clock
     - Asynchronous copy clears
     - Synchronous copy clears
   * - core_rst_n
     - CORE_CLK
     - ch_out, ch_oe
     - every other CORE_CLK flop
   * - hresetn
     - HCLK
     - nothing
     - every HCLK flop
   * - tb_rst_n
     - TBCLK
     - the time-valid flag
     - every other TBCLK flop

Two more tpu_sync2 cells carry resets across. The slave sees core_rst_n on
HCLK through its core_caught flag, and the bridge sees the HCLK domain's
synchronous copy on CORE_CLK (see tpu_ahb_slave and tpu_host_bridge above),
so its input is an HCLK register, and the bridge never sees the host out of
reset before the slave is. A fourth tpu_reset_sync (u_load_rst) on CORE_CLK
takes the OR of core_rst_n and tb_rst_n and clears the TBCTRL load
handshake.

While scan_mode is 1 both copies are forced high in every domain, so shift
clears no flop through them. The first two flops of each synchronizer and
the slave's core_caught and held address-phase flags (u_host.held_valid) are
still cleared by the reset ports themselves, and they sit in the chains, so the three resets
must be held high while the chains shift and through the capture edge.

Scan test
---------

The tester runs the whole scan test on scan_clk with scan_mode at 1. It
shifts with scan_en at 1, lowers scan_en, gives one capture edge and raises
scan_en again. In capture every flop takes its functional D input and every
clock gate follows its functional enable, so the clock gates' enable checks
and the functional paths between the three trees are timed on SCAN_CLK.
Capture is timed at scan_clk's 20 MHz only. At-speed capture on the
functional clocks is not part of the test and is not timed.

The tester drives the bus inputs, scan_in and ch_in, and strobes every
output, on scan_clk with the timing it uses in shift. ch_in then reaches its
synchronizer first stages as an ordinary timed input, and those stages
capture the tester's values. The three resets are held high through capture
as in shift, and the capture constraints hold them at 1 by case analysis.

Capture has no entry of its own in the specification's limits. It runs on
the same tester clock as shift, so we take the shift entry's figures for it:

.. list-table::
   :header-rows: 1

   * - Item
     - Capture
     - Derived from
   * - SCAN_CLK period
     - 50 ns
     - the shift entry, the tester's 20 MHz
   * - setup and hold uncertainty
     - 1.5 ns and 0.05 ns
     - the shift entry
   * - input and output delay
     - 10 ns at most and 0 ns at least, from SCAN_CLK's mean arrival
     - a fifth of the period outside the block, as in shift
   * - derates
     - 5% early and late, 10% on the SRAMs
     - the other modes

The first stages of the TBCLK crossings are the capture paths that no other
mode checks for hold. In shift scan_en selects the scan input, so their
functional D pins capture nothing and keep the shift exception. In func the
crossings are bounded by the 12.6 ns delay and have no hold check. In
capture both sides are on SCAN_CLK, and their hold depends on how closely the
scan side of the TBCLK multiplexer is balanced against CORE_CLK's tree (see
Clock trees). Capture keeps no exception on them.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Port 0
     - Port 1
   * - code store
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 4
     - fetch in FE, host writes in host slots
     - host reads
   * - PRAM
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 2
     - thread LD and ST, host writes
     - host reads
   * - register banks A and B
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 2
     - WB write, the same in both banks
     - operand read, RS1 from A and RS2 from B

Every port is used. All eight clk0 and eight clk1 pins are therefore on the
CORE_CLK tree, and no macro clock pin is tied off.

The macros come with a typical Liberty view only (tt, 1.8 V, 25 C). We use it
at every corner, and sign-off derates every instance that has only a typical
view by 10%. Every timing, power and IR figure that rests on the macros is
therefore an estimate, and the run records mark it as one.

The macro Liberty sets a 0.04 ns max transition on the address and write-mask
pins, which is also the top of its tables. No cell meets it on a placed net,
and the repair would try to buffer those inputs without end. The flow and
sign-off therefore read a copy of the Liberty without that limit, made in the
build folder at run time, and leave the PDK file untouched. The copy's
default of 0.5 ns then holds those pins, as it already holds the macro's other
inputs. A first version set 0.5 ns in the SDC for the whole design instead,
since an SDC limit cannot name pins; that added about 12,800 buffers at
placement (49,370 placed cells against 36,571 without it), so the limit now
comes from the view alone and the standard cells keep their own library
limits.

Floorplan
---------

The core is a rectangle of 1.4:1 (width to height). Its starting utilization
is the standard-cell area of the scan-inserted netlist plus the macro area,
over the core area, and is set to 45%.

* Macro area: 6 x (683.1 x 416.54 um) = 1.707 mm2 for the 512x32 macros and
  2 x (479.78 x 397.5 um) = 0.381 mm2 for the banks, 2.09 mm2 in all.
* Core area: (2.09 + 0.40) mm2 / 0.45 = 5.53 mm2, with 0.40 mm2 as the
  estimated cell area.
* Outline: height = sqrt(5.53 / 1.4) = 1.99 mm and width = 1.4 x 1.99 =
  2.78 mm. We take 2,780 x 1,980 um, 5.50 mm2 and 45.2%.

The macros are 84% of the numerator, and each 0.1 mm2 of cell area moves the
utilization by only 1.8 points. The outline is fixed at RTL freeze from the
measured cell area of the scan-inserted netlist, keeping 1.4:1 and 45%.

Macro pin faces in orientation N, from the LEFs:

.. list-table::
   :header-rows: 1

   * - Macro
     - South (met4)
     - West (met3)
     - North (met4)
     - East (met3)
   * - 512x32
     - din0, dout0, wmask0, addr0[1:0], addr1[8:7]
     - addr0[8:2], csb0, web0, clk0
     - dout1, clk1, addr1[1:0]
     - addr1[6:2], csb1
   * - 256x32
     - din0, dout0, wmask0, addr0[0], clk0, addr1[7:4] (at the east end)
     - addr0[7:1], csb0, web0
     - dout1, clk1, addr1[0]
     - addr1[3:1], csb1

No signal crosses a macro, because the macros obstruct met1 to met4 and
signals stop at met4. Every pin must leave through a gap or channel, and the
placement of the six 512x32 macros follows from that.

.. list-table::
   :header-rows: 1

   * - Macro
     - Row
     - Lower left, from the core origin (um)
   * - CS0
     - lower
     - 40, 1006.92
   * - CS1
     - lower
     - 803.10, 1006.92
   * - CS2
     - lower
     - 1566.20, 1006.92
   * - CS3
     - upper
     - 40, 1523.46
   * - PR0
     - upper
     - 803.10, 1523.46
   * - PR1
     - upper
     - 1566.20, 1523.46

All six are in orientation N. The coordinates follow from the margins below
(upper row top at 1,980 - 40 = 1,940 um, 100 um down to the lower row). The
floorplan script moves each row down by less than 7 um, onto a grid at which
the global router does not overflow at the SRAM pin rows.

* Gaps of 80 um between macros in a row carry the met3 side pins of both
  neighbours (10 west-face and 6 east-face pins) and the vertical routes from
  the upper row to the logic band. Across 80 um there are 173 met2 tracks
  (0.46 um pitch) and 86 met4 tracks (0.92 um), about 240 after the met4
  straps. A gap carries about one upper macro's 123 signal pins plus 16 side
  pins, near 58% of its tracks.
* The 100 um channel between the rows takes the upper row's south faces (72
  pins each) and the lower row's north faces (35 pins each) sideways to the
  gaps. The worst cut holds one such pair, 107 nets, against 147 met3 tracks
  (0.68 um) and about 117 met1 tracks in the two halos.
* The 40 um channel above the upper row carries its north faces (35 pins a
  macro) to the gaps on 58 met3 tracks.
* The rows start 40 um from the west core edge, for the west faces of CS0 and
  CS3.
* East of the rows, 530 um of the north half stays free for routing, buffers
  and growth.

As built, the core is 2765.5 x 1977.4 um (45.0% starting utilization at
1.40:1 from the measured netlist), and the macros stand as below. The gaps
between macros in a row were widened from 80 to 120 um after the first global
route overflowed by about five vertical tracks per gcell in the western gap,
where the lower row's dout1 nets meet the upper row's south pins; the free
strip east of the rows is about 450 um wide.

.. list-table::
   :header-rows: 1

   * - Macro
     - Instance
     - Lower left, from the die origin (um)
   * - CS0, CS1, CS2
     - u_code.g_bank[0..2]
     - (50.14, 1013.26), (853.30, 1013.26), (1656.46, 1013.26)
   * - CS3, PR0, PR1
     - u_code.g_bank[3], u_pram.g_bank[0..1]
     - (50.14, 1530.76), (853.30, 1530.76), (1656.46, 1530.76)
   * - bank A, bank B
     - u_regs.u_bank_a, u_regs.u_bank_b
     - (895.16, 169.80), (1674.86, 169.80)

Every macro has a 20 um halo that keeps cells and their pins off the pin
faces. Halos are placement keep-outs only, and routing may use them. A row
piece left beside a halo is either wide enough for a tap within 15 um of
every cell in it or left empty.

The banks sit in the logic band beside the pipeline, in orientation N or FN
and never rotated, because a rotation would put the met4 pins on the side
faces. DE and OP logic is placed east of them (read address on the east face
and the east end of the south face, dout1 on the north), and WB logic south
and west.

The logic band is the south half, below the lower row's halo (about 987 um
high, 2.74 mm2, or 2.29 mm2 without the banks and their halos). From west to
east it holds clocks, resets and the time base at the southwest corner, the
AHB-Lite slave, request lines and host bridge along the south edge, the
scheduler, pipeline and banks in the middle under the lower row, and the
event unit in the southeast corner next to its pins. A soft blockage over the
SRAM half keeps the logic in this band. At a placement density of 0.55 the
placer packed the decode logic between and above the two banks and global
routing overflowed there; the banks now stand 300 um apart and the density is
0.35, which spreads the 0.36 mm2 of cells over the band. The time base and
the clock and reset unit are held in a 200 x 200 um region at the southwest
corner, beside their pins, because left free the time base spread over 2 mm
and its tree missed 3.0 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Side
     - Layer
   * - core_clk, hclk, tb_clk, scan_clk, core_rst_n, hresetn, tb_rst_n
     - southwest corner, on the west edge
     - met3
   * - scan_mode, scan_en, scan_in, scan_out
     - south edge, west end
     - met2
   * - AHB-Lite, irq, dma_req
     - south edge
     - met2
   * - ch_in, ch_out, ch_oe
     - southern 600 um of the east edge
     - met3

The 96 channel pins are grouped by channel (ch_in[k], ch_out[k], ch_oe[k]),
channel 0 at the south, at a 6.12 um pitch, 588 um in all. Signals and
clocks route on met1 to met4. met5 carries only the power straps, which
continue the MCU grid across the block.

As placed, the event unit ends 450 to 500 um short of the east edge, at the
east end of the logic band, and the channel nets cross that strip on
buffered wires. We leave it there, with the channel registers among their
channel logic, for two reasons:

* The channel ports have room. At ss in R6 the worst ch_out or ch_oe path
  keeps 1.59 ns of setup slack against its 6.3 ns external budget, with 4.4
  ns from the register's clock pin to the port, most of it the strip's
  buffered wire. The worst ch_in path reaches its synchronizer in 3.1 ns
  against the 12.6 ns bound (sign-off extraction, func).
* Pulled against the pins, the 64 ch_in synchronizer flops and the 64 ch_out
  and ch_oe registers would need a CORE_CLK branch about 0.7 mm east of the
  east tap, which would then be the latest branch of the 3.8 ns tree.

Power grid
----------

The grid has four parts:

* met1 rails along every standard-cell row.
* met4 vertical straps, 1.6 um wide at a 27.14 um pitch, cut at the macros.
  At this pitch every gap and channel holds several pairs, and no rail piece
  is left unconnected.
* met5 horizontal straps, 3.2 um wide at a 27.2 um pitch, over the whole
  core, macros included, and run out to the east and west edges.
* The macros' own vccd1 and vssd1 rings (met3 and met4). Every met5 strap that
  crosses a macro is connected to the met4 sides of its ring.

IR drop is judged with the supplies fed only at the met5 strap ends on the
east and west edges, where the MCU grid meets the block, and with each SRAM
at 8 mW. The limit is 3% of 1.8 V, 54 mV, on each net. The chip grid's own
drop up to the block edge is outside this figure. We split it as follows:

* met5 straps: 1.5% (27 mV).
* met4 straps, via stacks and met1 rails: 0.5% (9 mV).
* Held back for the power estimate: 1.0% (18 mV).

Almost all of the drop is in met5, because every current has to travel
along a strap from the east or west edge. One met5 strap has 0.0285 ohm/sq x
2,780 / 3.2 = 24.8 ohm end to end, and a strap fed at both ends under an even
load drops I x R / 8 at its middle. Our first estimate assumes 30 mW for the
standard cells (until the workload run gives the activity), 64 mW for the
eight SRAMs and 1.8 V, about 52 mA on each net.

.. list-table::
   :header-rows: 1

   * - Strap
     - Current per strap
     - Drop at 27.2 um pitch
     - Drop at 1.6 um and 180 um
   * - over the banks
     - 0.61 mA of banks (8.9 mA over 397.5 um) and 0.46 mA of logic
       (16.7 mA over the 990 um band)
     - 4.5 mV (0.25%)
     - 60 mV (3.3%)
   * - over the macro rows
     - 0.78 mA (26.7 mA over 933 um)
     - 2.8 mV (0.15%)
     - 37 mV (2.0%)

The drops in the table come from the even-load figure (1.07 mA x 24.8 ohm / 8
= 3.3 mV over the banks), raised for the banks and macros that sit near the
middle of the strap. The met4 segments between met5 straps and the met1
rails between met4 straps add well under 1 mV each. The estimate is about
5 mV (0.3%) against the 27 mV met5 share, and doubling the logic power only
brings it to 6 mV. The last column shows why the grid is sized here instead
of taken from stock settings. A grid of minimum-width met5 straps at a
coarse pitch fails the limit over the banks when fed from its ends. The SRAM
power and the logic figure are both assumptions, and the result stays an
estimate until sign-off runs IR on the routed block.

Clock trees
-----------

HCLK and CORE_CLK are built to one insertion target, so that they track
each other from ss to ff at their crossings. TBCLK must stay at or below
3.0 ns and is therefore shorter. In shift, scan_clk drives all three trees
through their multiplexers, and it is balanced on the scan side of those
multiplexers, so that SCAN_CLK reaches every chain close to its mean arrival
without moving TBCLK in func.

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion, ss
     - Skew
     - Structure
   * - CORE_CLK
     - at most 3.8 ns, aim 3.0 to 3.4 ns
     - 0.7 ns
     - one clkinv_16 trunk driver to three clkinv_16 taps, leaf trees, SRAM
       branches from the taps
   * - HCLK
     - at most 3.8 ns
     - 0.7 ns
     - matched to CORE_CLK at the bridge registers, delayed at its root
   * - TBCLK
     - at most 3.0 ns
     - 0.7 ns
     - local tree at the southwest corner, delayed at its root to 2.9 ns
   * - SCAN_CLK (shift and capture)
     - at most 3.8 ns
     - 0.7 ns
     - the three trees, with clock buffers on the scan input of the TBCLK
       multiplexer

The CORE_CLK trunk runs from the southwest corner along the logic band to the
event unit, about 2.5 mm. The first prototype was a chain of placed
clkbuf_16 cells about 1 mm apart. Each stage cost 0.35 to 0.55 ns at ss, and
the taps were reached at 2.0 ns, so the trees came to 4.4 to 5.6 ns (run
C1). The stage delay is set by the driver charging the wire, not by the
wire's resistance: the trunk net has 0.48 pF of extracted wire capacitance,
and its Elmore delay is tens of picoseconds. As built, one driver beside
the clock multiplexer drives a single trunk net (met3 and met4, double
spacing) to three taps at the centroids of the west, middle and east thirds
of the registers, and the tree builder works below the taps. The trunk cells
are kept fixed and out of the repairs, and the time base and the clock unit
sit in a corner region beside the clock pins, because legalization otherwise
pushed the trunk driver 180 um away.

A clkbuf_16 at ss adds about 1 ns for each pF it drives, so a second stage
on the trunk costs more than the slow edge that it removes. We tried two
such trunks on the placed layout, with clkbuf_16 cells and the tree builder
below the taps (placement estimate at ss, latest register):

* a repeater 0.9 mm out on the trunk: the taps' slew fell to 0.50 ns, but
  they were reached 0.30 ns later, and the registers came to 3.62 ns against
  3.41 ns (3.71 ns with the repeater 1.2 mm out)
* one trunk driver for each tap, each with its own wire: 3.76 ns against
  3.67 ns, because the tree builder then padded the near taps behind the
  multiplexer

The single trunk stays, and its driver and taps are clkinv_16, whose two
inversions keep the clock's polarity at the taps. A clkinv_16 drives the
0.58 pF trunk faster than a clkbuf_16 and gives the taps a sharper edge. Its
input is 0.04 pF, so the CORE_CLK multiplexer is a mux2_8. With buffers the
taps were reached with 0.91 to 0.96 ns of slew and the routed CORE_CLK
insertion at ss was 3.77 ns (run R13). With inverters the taps see 0.75 to
0.85 ns, and the latest register is at 3.54 ns (run R14). Leaves of up to 30
sinks within 150 um keep one buffer level fewer under each tap than the tree
builder's own clustering.

HCLK is built to CORE_CLK's insertion delay at the bridge registers, from the
same buffer cells and at a similar depth, and delayed at its root to the
bridge's mean arrival. TBCLK has few flops and would come out near 1.2 ns.
Clock buffers at its root bring it to 2.9 ns at most. In shift the TBCLK
tree is still shorter than CORE_CLK's below the multiplexers (0.32 ns in
R14's placement estimate), so the scan input of the TBCLK multiplexer gets
clock buffers for that difference, less the 0.17 ns of the scan input buffer
that feeds it (one buffer in R14). The
CORE_CLK multiplexer takes scan_clk from the port itself, beside that
buffer, so that the deepest tree does not carry the buffer's delay. In R14
SCAN_CLK reaches its latest register at 3.61 ns at ss and arrives within
0.53 ns over all three trees, and TBCLK stays at 2.80 ns in func.

Clock gates (tpu_clock_gate, with SCE on scan_en) drive at most 16 flops each.
A leaf of 24 flops was estimated at about 200 ps of clock slew, against the
150 ps limit at the register pins. The gates are sized to sdlclkp_4 and kept
from the repairs, which otherwise took them back to the smallest size, and
their nets get a heavier placement weight, so that each gate's flops sit
together.

The plan hung the SRAM clock pins on the leaves of the registers that drive
their address pins. On the routed layout the upper-row pins then sat on about
1 mm of unbuffered wire and arrived at 6.4 ns, and putting them into the main
tree delayed all of CORE_CLK to 5.6 ns. A branch of their own from a buffer
beside the multiplexer then crossed 4 mm to the clk1 pins on the north faces
of the upper row (3.6 ns at ss), which became the latest arrival once the
register trees were shortened. Each SRAM clock pin now hangs on a clkbuf_16
beside the CORE_CLK tap nearest to it along x, with a small tree of its own,
and each of the three branches is padded at its root to the registers' mean
arrival.

Scan
----

There are 16 chains of at most 450 flops, 7,200 places in all. The HCLK and
TBCLK flops are expected to fit one chain each, which leaves 14 x 450 = 6,300
places for CORE_CLK against an estimate of up to 6,200 flops. If CORE_CLK
needs a 15th chain, the HCLK and TBCLK flops share one chain instead.

* A chain keeps to one clock domain where the counts allow. Where a chain must
  cross, it crosses once, through a lockup latch (dlxtn).
* Chains are stitched by placement, after a first global placement.
* No chain ends on a synchronizer's first stage. That flop must drive only
  the second stage, not a long net to a scan_out port.
* scan_out is gated by scan_mode and stays 0 in func.
* In shift, scan_en = 1 by case analysis disables the functional D paths,
  including those from TBCLK to CORE_CLK. Any path that the timer still
  reports there gets a shift-mode exception with its reason.
* In capture, scan_en = 0 and every functional D path is timed on SCAN_CLK,
  the crossings' first stages included (see Scan test).

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Measured by
   * - setup
     - met at ss_100C_1v60 with 5% OCV, every mode
     - sign-off
   * - hold
     - met at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, every mode,
       50 ps uncertainty
     - sign-off
   * - hresetn release
     - the AHB-Lite input budget, 11.4 ns after the HCLK edge at most and 0 ns
       at least, since AHB-Lite releases HRESETn on an HCLK edge. Recovery
       and removal at u_host.held_valid and the path to hreadyout are timed
       against it (release 1.1)
     - sign-off
   * - hold-fix cells
     - at most 8% of the standard-cell area, reported for cross-domain, macro
       pin, scan shift and scan capture endpoints
     - own script
   * - insertion delay
     - CORE_CLK and HCLK at most 3.8 ns, TBCLK at most 3.0 ns, every corner
     - own script
   * - skew
     - at most 0.7 ns in each domain, every corner
     - own script
   * - clock slew
     - at most 150 ps at register clock pins, typical corner
     - sign-off
   * - IR drop
     - at most 3% per net, supplies at the met5 strap ends, each SRAM at 8 mW
     - sign-off
   * - throughput
     - FIGURE issue_per_kcycle = 1000 with every channel busy and host PRAM
       and status traffic
     - testbench, workload run
   * - pin latency
     - at most 11 core cycles, filter bypassed, worst over all channels
       (FIGURE pin_latency_cycles)
     - testbench, latency run
   * - size
     - about 37,000 standard cells as placed
     - own script
   * - scan
     - 16 chains of at most 450 flops, each shifted end to end
     - own script
   * - floorplan
     - 1.4:1, 45% starting utilization, halos, pin sides, macro orientation,
       routing layers
     - own script

Sizing
------

NUM_CHANNELS (tpu_pkg) sets the channel count, the request lines and the
pins. A register bank has 256 words, which holds 32 threads of eight
registers. The specified memories therefore bound the count at 32. The accepted
range is 24 to 32. The trial synthesis sets NUM_CHANNELS to the value in that
range that comes nearest 37,000 placed cells. If the design is still off the
estimate at 32, the planned size is corrected. Nothing is added to reach a
count.

At 32 channels the netlist has 28,570 cells (6,414 flops, 319,000 um2), and
the routed layout places 36,499 standard cells (run R3), so NUM_CHANNELS
stays at 32. The event unit is 21,400 of the synthesized cells. The first
placements held about 49,000 to 54,000 cells, because a design-wide slew
limit and timing-driven placement buffered for wires that the final
placement does not have (runs P3 and R1).

The cell figure of the locked limits (74,000) is the base of the sign-off
size check, which holds the synthesized netlist to 1.5 times that figure.
It is set at twice the estimate, so that synthesis settings alone cannot
trip the check, and it does not restate the size. The size stays about
37,000 standard cells as placed, which the project's size report measures.

RTL freeze
----------

The RTL is frozen at commit 242e651. The scan-inserted netlist has 362,000
um2 of standard cells, and with the macros' 2.09 mm2 a starting utilization
of 45% at 1.4:1 gives the 2758 x 1972 um core (die 2778.4 x 1995.0 um). A
later RTL change needs a reason from a report, a review or a failing test,
given in its commit.

Known risks
-----------

* The clocks enter at the southwest corner and the event unit sits at the
  east edge. We design the CORE_CLK trunk, keep the event unit and its pins
  in the southeast corner, and measure the trunk at the first floorplan.
* CORE_CLK and HCLK are two deep trees whose ss to ff spread lands on their
  crossings. We match the trees and place the crossing registers together in
  the bridge.
* SRAM address and write-data pins see short launch paths, and the macros
  have a typical model only. The SRAM clocks stay on the register tree, the
  repair keeps hold margin, and macro-pin hold buffers are reported as their
  own class.
* Scan shift links neighbouring flops of different domains. Chains keep to
  one domain where the counts allow, a lockup latch sits where one crosses,
  and all trees share one insertion target.
* The scheduler select, from request flags through grant, round-robin pointer
  and starvation counters, is one cycle by architecture. We write it first and
  time it on its own before the rest of the pipeline.
* The time base fans out to all 64 match comparators in one cycle. Four
  registered copies, one per eight channels, are placed inside the event unit.
