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
     - TBCTRL and its load toggle, Gray synchronizers, Gray to binary, four
       registered copies of the time base
   * - u_events
     - tpu_event_unit
     - CORE_CLK
     - u_chan[0..31] (tpu_channel), thread and host read multiplexers, write
       decode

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
     - instruction arrives, 4:1 bank multiplexer, decode; {thread, RS1} drives
       bank A port 1 and {thread, RS2} bank B port 1
   * - OP
     - register data, sign-extended immediate, the own channel's register or
       time selected into the operand registers
   * - EX
     - ALU; branch condition and next PC written to the thread's PC; END clears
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
* bridge_ready: the bridge is out of core reset, has seen hresetn released,
  and has resynchronized its toggles
* irq_set[N-1:0], dma_set[N-1:0]: set requests collected since the last
  aligned edge, each held for exactly one HCLK cycle

The bridge samples hclk_phase every cycle. A change between two samples shows
that the previous core edge was aligned with an HCLK edge, so the next aligned
edge is two cycles on. The request-line block samples the held set requests
once per HCLK edge.

Sequence bits and resets:

* The slave flips req_toggle when it opens a request and completes the
  transfer when ack_toggle equals req_toggle.
* After core reset, and while its hresetn synchronizer shows reset, the bridge
  copies req_toggle into its last-seen bit and into ack_toggle every cycle,
  takes no request, and keeps bridge_ready low. It raises bridge_ready one
  aligned edge after both have ended. A completion of a request taken before
  hresetn is discarded.
* The slave opens a core request only while bridge_ready is 1, holding the
  transfer with wait states otherwise. It sees core_rst_n through a tpu_sync2
  on HCLK; while that shows reset, and for two HCLK cycles after, core-range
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
     - host code read
   * - pr_rd_en, pr_rd_addr[9:0]; pr_rd_data[31:0]
     - bridge, u_pram port 1
     - host PRAM read; held back a cycle while pr_wr_active and pr_wr_addr
       equal its address
   * - pr_wr_active, pr_wr_addr[9:0]
     - u_pipe to bridge
     - PRAM port 0 writes this word in this cycle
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
     - host channel read, combinational multiplexer
   * - tb_cfg_wr, tb_cfg_wdata[15:0]; tb_loading, tb_valid, tb_time[23:0]
     - bridge, u_tsync
     - TBCTRL write, TBSTAT and TIME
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
  rd_data[23:0] from u_events (thread channel read, combinational from rd_chan
  and rd_idx); host write requests; inflight.
* Out: code-store port 0, bank A and B port 1 reads, bank write port 0, PRAM
  port 0 (en, we, wmask, addr, wdata); rd_chan, rd_idx; the channel write port
  wr_en, wr_chan[4:0], wr_idx[3:0], wr_data[31:0]; end_valid, end_tid;
  pr_wr_active, pr_wr_addr; cw_done, pw_done, chw_done.

Memories (tpu_code_store, tpu_param_ram, tpu_reg_banks)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each presents ports with a one-cycle read: en, we, wmask[3:0], addr, wdata in
cycle t give rdata after the falling edge of cycle t+1, valid until the next
rising edge. The store decodes its bank from the top address bits and selects
rdata by a registered copy of them. Register banks: one write port (port 0 of
both banks, wmask all ones) and read ports A and B (port 1 of each).

tpu_time_base and tpu_time_sync
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Core to TBCLK: cfg_pre[7:0] and cfg_en, held; cfg_toggle, flipped on each
  TBCTRL write; valid_return, the core's synchronized valid.
* TBCLK to core: gray[23:0] and valid, both registered; cfg_ack, the last
  toggle value that TBCLK has taken.
* u_tsync out: time_copy[4][23:0] and valid_copy[4], one register of each for
  eight channels; tb_restart, high for one cycle when the copies first show
  valid low; tb_time (copy 0), tb_valid, tb_loading (cfg_toggle differs from
  the synchronized cfg_ack).

In TBCLK, a configuration copy is taken when the synchronized toggle differs
from cfg_ack, or once after reset, at a prescaler boundary (or at once while
the count does not run), and cfg_ack takes the toggle's value. Valid is cleared
by the asynchronous reset copy, and rises only after the configuration copy
after reset, with the counter at 0, and with the synchronized valid_return at
0. The counter runs only while valid and enabled.

tpu_event_unit and tpu_channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* In: ch_in, time_copy, valid_copy, tb_restart; thread read rd_chan, rd_idx;
  host read chr_chan, chr_idx; the write port from u_pipe; scan_en for the
  clock gates' test enable.
* Out: ch_out, ch_oe; rd_data[23:0]; chr_data[31:0]; pending, enable, prio,
  entry per channel; irq_pulse, dma_pulse.

Channel k uses time_copy[k/8] and valid_copy[k/8]. The channel registers of
rarely written groups (CTRL, MATCHA, MATCHB, CAPTA, CAPTB) sit behind
tpu_clock_gate cells of at most 16 flops each.

Latency
-------

With the filter bypassed, a transition on ch_in[k] in cycle 0 is taken by the
synchronizer's first flop at edge 1 and its second at edge 2. Edge detection
compares PIN with its registered copy and sets TRANS at edge 3. The request
makes thread k eligible at once, so SEL in cycle 3 registers the grant at
edge 4; FE, DE, OP and EX end at edge 8. That is 9 cycles counting the
asynchronous phase, against the specification's 11.
