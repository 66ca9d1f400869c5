Detmold-TPU interface
=====================

Detmold-TPU is a 32-channel timer processing unit. Each channel has its own
thread, its own match, capture, filter and output logic, and three pins. The
host loads code and parameters over AHB-Lite, starts channels, and reads
status and results. This note specifies what is seen at the ports and in the
registers, fully enough to verify the block from it. Cycle numbers are core
cycles (CORE_CLK) unless stated.

Ports
-----

Every input is driven by a ``sky130_fd_sc_hd__buf_2`` and every output drives
20 fF in every mode.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - core_clk
     - in
     - 1
     -
     - core clock, 79 MHz (12.658 ns), or 90 MHz (11.111 ns) in the 90 MHz grade
   * - hclk
     - in
     - 1
     -
     - AHB clock, core_clk divided by two outside the block, rising edges aligned
   * - tb_clk
     - in
     - 1
     -
     - time-base clock, 20 MHz, asynchronous to both
   * - scan_clk
     - in
     - 1
     -
     - scan shift clock, 20 MHz; drives every flop while scan_mode is 1
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - hresetn
     - in
     - 1
     - async, released on HCLK
     - AHB reset, active low
   * - tb_rst_n
     - in
     - 1
     - async
     - time-base reset, active low
   * - scan_mode
     - in
     - 1
     - static
     - test mode: every clock tree carries scan_clk, synchronized resets held inactive
   * - scan_en
     - in
     - 1
     - static
     - scan shift enable, low for the capture edge
   * - scan_in
     - in
     - 16
     - SCAN_CLK
     - scan chain inputs
   * - scan_out
     - out
     - 16
     - SCAN_CLK
     - scan chain outputs, 0 while scan_mode is 0
   * - hsel
     - in
     - 1
     - HCLK
     - AHB-Lite slave select
   * - haddr
     - in
     - 14
     - HCLK
     - byte address within the 16 KB window
   * - htrans
     - in
     - 2
     - HCLK
     - transfer type; htrans[0] (SEQ against NONSEQ) is not read
   * - hwrite
     - in
     - 1
     - HCLK
     - write transfer
   * - hsize
     - in
     - 3
     - HCLK
     - transfer size; 3 and above get ERROR
   * - hwdata
     - in
     - 32
     - HCLK
     - write data
   * - hready
     - in
     - 1
     - HCLK
     - bus ready (AHB-Lite)
   * - hrdata
     - out
     - 32
     - HCLK
     - read data
   * - hreadyout
     - out
     - 1
     - HCLK
     - transfer done
   * - hresp
     - out
     - 1
     - HCLK
     - 0 OKAY, 1 ERROR
   * - irq
     - out
     - 32
     - HCLK
     - interrupt requests, one per channel, registered
   * - dma_req
     - out
     - 32
     - HCLK
     - DMA requests, one per channel, registered
   * - ch_out
     - out
     - 32
     - CORE_CLK
     - channel output levels, 0 in reset
   * - ch_oe
     - out
     - 32
     - CORE_CLK
     - channel output enables, 0 in reset
   * - ch_in
     - in
     - 32
     - async
     - channel input pins, into two-flop synchronizers

Channel bits are numbered 0 to 31, and channel k owns ch_in[k], ch_out[k],
ch_oe[k], irq[k] and dma_req[k].

Clocks and modes
----------------

The block has two operating modes. In the functional mode (``func``)
scan_mode and scan_en are 0. In scan test scan_mode is 1, every flop is
clocked by scan_clk through the clock multiplexer at the root of its tree,
and the synchronized resets are held inactive. scan_en is 1 to shift
(``shift``) and 0 for the capture edge (``capture``), when every flop takes
its functional input. The three reset ports must stay high in both. From
release 1.2 capture is timed at 20 MHz like shift, with ch_in driven by the
tester on scan_clk. From releases 1.3 and 2.1 scan_en is timed as well: the
tester lowers it after the last shift edge and raises it after the capture
edge, each change at most 10 ns after a scan_clk rising edge.

hclk must be core_clk divided by two with rising edges aligned. The block
finds the phase itself from a toggle flop on HCLK and needs no phase input.

Speed grades
------------

The block comes in two grades of the same design, with the same ports,
outline and behaviour cycle by cycle at every port:

==================  =================  =================
Clock               79 MHz grade       90 MHz grade
==================  =================  =================
core_clk            12.658 ns          11.111 ns
hclk                25.316 ns          22.222 ns
tb_clk, scan_clk    50 ns              50 ns
==================  =================  =================

Every latency and rate in this document is in clock cycles and holds for
both grades: the pin latency of at most 11 core cycles is 139 ns at 79 MHz
and 122 ns at 90 MHz, and the issue rate of one instruction per core cycle
is 79 or 90 million a second. The interface budgets are the same in ns in
both grades (AHB-Lite inputs 11.4 ns and outputs 10.1 ns after HCLK,
request lines 12.7 ns, channel outputs 6.3 ns after CORE_CLK). Only the
way hreadyout is made differs (section AHB-Lite transfers); its value on every
HCLK edge is the same.

Resets
------

Each reset is asserted asynchronously at its port and active low. core_rst_n
and tb_rst_n may also be released at any time. hresetn must be released on an
HCLK rising edge, as AHB-Lite requires, and its release is timed like the other
bus inputs (at most 11.4 ns and at least 0 ns after the HCLK edge). Inside,
each domain has a reset synchronizer with two outputs:

* an *asynchronous copy*: asserted at once, released two clock edges after the
  port rises. It clears only ch_out, ch_oe and the time-valid flag.
* a *synchronous copy*: asserted and released on a clock edge, one edge after
  the asynchronous copy. It clears every other flop of the domain.

Because every register that can start an SRAM access is cleared on one clock
edge, no SRAM write is torn by reset assertion: an access that was captured by
the SRAM on the edge before the reset acts completes, and no new access
starts. A reset pulse of any length resets its domain while that domain's
clock runs: the synchronous copy asserts on the next clock edge and releases
on the third edge after the port rises.

The TBCTRL load handshake between the core and the time base is cleared only
while core_rst_n and tb_rst_n are both low, so both must be low together at
power-up. Either reset alone leaves it to finish a load in flight.

What each reset does alone:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - core_rst_n
     - All core registers clear: threads idle, channel registers 0, outputs 0.
       SRAM contents survive; a write that reached its ME stage before the reset
       may have been done. The AHB slave sees the core reset through a flag
       that core_rst_n clears at once, followed by a synchronizer on HCLK, so
       that every pulse that resets the core reaches it, also one between two
       HCLK edges. The synchronizer releases on the third HCLK edge after
       core_rst_n rises. A transfer to the core's address ranges that is
       waiting ends with an ERROR response within two HCLK cycles of that
       synchronizer asserting, and every such transfer gets ERROR until two
       HCLK cycles after it releases. TBCTRL clears and the time base stops
       (section Time base). IRQ and DMA registers keep their state.
   * - hresetn
     - The AHB slave, IRQ and DMA registers clear; set requests from the core
       (a request counts in the cycle in which it leaves the channel) are
       dropped from two core cycles after the slave's synchronous copy
       asserts until two core cycles after it releases. The core keeps
       running. The bridge sees the slave's synchronous copy through a
       synchronizer on CORE_CLK, so it never sees the host out of reset before
       the slave is. It abandons a host access in progress (a write that the
       bridge has already taken is still done) and discards its
       completion. Until the bridge has seen the release, the slave holds a
       new core-range transfer with wait states, so the first transfer after
       release gets its own data.
   * - tb_rst_n
     - The time-valid flag falls at once, and the prescaler clears one TBCLK
       edge later. The counter and the Gray register keep their values until
       the core's view of valid, returned through a two-flop synchronizer on
       TBCLK, reads low, and clear on the next TBCLK edge. The core therefore
       holds valid low before any Gray bit of the restart reaches it, and
       TIME may still read the old time for a few TBCLK cycles after the
       reset asserts. The held configuration words (prescaler and enable)
       are copied again from the core on the third TBCLK edge after the
       synchronous copy releases, whatever the load toggle shows. Valid rises
       on the next edge at which the counter is 0 and the core's view of
       valid, seen back in TBCLK, reads low, and the time advances from 0
       every PRE + 1 TBCLK cycles from there. The core
       sees valid fall, disarms all 64 match registers and sets each channel's
       TBRST flag.

When hresetn overlaps a core reset, a core-range transfer gets ERROR while
core_rst_n is low, and may get ERROR or be served until two HCLK cycles after
the slave's synchronizer releases.

Address map
-----------

The block decodes a 16 KB window, haddr[13:0].

.. list-table::
   :header-rows: 1

   * - Range
     - Contents
     - Word index
   * - 0x0000 to 0x1FFF
     - code store, 2,048 instructions
     - haddr[12:2]
   * - 0x2000 to 0x2FFF
     - parameter RAM (PRAM), 1,024 words
     - haddr[11:2]
   * - 0x3000 to 0x37FF
     - channel registers, 64 bytes per channel
     - channel haddr[10:6], register haddr[5:2]
   * - 0x3800 to 0x3FFF
     - global registers
     - haddr[10:2]

AHB-Lite transfers
------------------

A transfer starts in the address phase when hsel, hready and htrans[1] are 1.
The slave answers in the data phase.

* Reads of any width return the whole addressed word on hrdata.
* Writes of a byte or halfword to the code store or PRAM write only the
  addressed byte lanes. Byte and halfword writes to channel or global
  registers get ERROR and change nothing.
* hsize of 3 or more, or an address not aligned to hsize, gets ERROR.
* A read of an undefined or write-only register returns 0. A write to an
  undefined or read-only register is ignored with OKAY.
* ERROR takes two cycles: hreadyout 0 with hresp 1, then hreadyout 1 with
  hresp 1. An ERROR decided by the address phase has no wait state before its
  two cycles, except for a transfer held while the slave leaves reset.
* IDLE and BUSY transfers, and cycles without hsel, get a zero-wait OKAY.
* IRQ and DMA registers answer with one wait state. Every other access is
  served by the core and completes in a bounded number of HCLK cycles (at
  most 8 HCLK cycles of data phase, the last included, without contention; longer only while the core forces a host slot or
  a channel-register write waits for its thread, see below). A TBCTRL write
  also waits while a previous load is being taken. One made while tb_rst_n is
  low may complete at once or wait until the release; the time base takes it
  after the release.
* The slave handles one transfer at a time, in order. While hresetn is low
  hreadyout is 1. In the 90 MHz grade hreadyout comes from an HCLK register
  that hresetn sets, ORed with the assertion of hresetn, so no input reaches
  it through logic on a clock edge; its behaviour cycle by cycle is the same
  in both grades. hresp is 0 from the first HCLK edge after hresetn falls,
  which ends an ERROR response in progress. The slave's logic stays in reset for three
  HCLK edges after hresetn rises. A transfer started in that time is taken
  and held with wait states until the slave is out of reset, then served.

Host accesses and threads
-------------------------

Host accesses never take thread issue slots, except code-store writes.

.. list-table::
   :header-rows: 1

   * - Access
     - How it is served
   * - code store read
     - port 1 of the addressed bank, in any cycle
   * - code store write
     - takes a host slot from the scheduler and writes port 0 in that slot's FE
       stage
   * - PRAM read
     - port 1, in any cycle, except that a read meeting a port-0 write of the
       same word in the same cycle takes the word that write stores instead of
       reading the macro, and completes one cycle later than a read without it;
       the host therefore sees every write that entered port 0 before its read,
       and stores in every cycle cannot hold a read off
   * - PRAM write
     - port 0, in a cycle whose EX stage holds no LD or ST (no thread access of
       PRAM in the following ME). After 8 cycles without such a cycle a host
       slot is forced.
   * - channel register read
     - its own read multiplexer, in any cycle
   * - channel register write to channel k
     - thread k is masked from issue as soon as the write is pending; the write
       waits until thread k has no instruction between FE and ME, and is done in
       a cycle whose ME stage writes no channel register (a host slot is forced
       after 8 cycles), then thread k is unmasked
   * - global register
     - in the core or in the request-line block, any cycle

Outcomes where requests meet on one resource:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - host write and thread ST to one PRAM word
     - the order is free; the later port-0 write wins
   * - host read and thread ST to one PRAM word in one cycle
     - the read waits a cycle and returns the stored value
   * - host write to a channel-k register and thread k's instructions
     - the host write lands between two of thread k's instructions, never
       inside one, because thread k has none in flight. A read-modify-write
       that spans an RDC and a later WRC can overwrite a host write that lands
       between them; the order is free. STATUS flags are not lost this way,
       because hardware only sets them and writes only clear them
   * - hardware event and a W1C write on one STATUS flag, same cycle
     - the flag stays set (set wins)
   * - match fires and a write to that match register, same cycle
     - the fire acts (flag, output action); the written value is stored and
       armed (if TBRST is clear)
   * - time-base restart and a write to a match register, same cycle
     - the register is disarmed; the written value is stored
   * - host code write and a fetch
     - a fetch in an earlier slot reads the old word, a later one the new;
       code should be written only while the threads that use it are idle
   * - two set events on one IRQ or DMA flag and a W1C write, same HCLK cycle
     - the flag stays set

Channel registers
-----------------

Channel k's registers are at 0x3000 + 64 k + 4 i, where i is the register index
below. Threads read and write their own channel's registers by index (RDC and
WRC). All fields are zero after core reset. Bits not listed read 0.

.. list-table::
   :header-rows: 1

   * - i
     - Name
     - Access
     - Fields
   * - 0
     - CTRL
     - RW
     - [1:0] PRIO (0 low, 1 middle, 2 and 3 high); [2] EN thread enable; [3]
       FBYP filter bypass; [7:4] FLEN filter length; [9:8] EDGE (0 none, 1
       rising, 2 falling, 3 both); [11:10] ACTA output action on match A;
       [13:12] ACTB on match B; [14] OE drives ch_oe
   * - 1
     - STATUS
     - R, W1C [5:0]
     - [0] TRANS; [1] MATCHA; [2] MATCHB; [3] HOSTREQ; [4] TBRST; [5] OVR;
       [8] ARMA; [9] ARMB; [10] PIN filtered input; [11] OUT output level
   * - 2
     - MATCHA
     - RW
     - [23:0] match value A; a write arms A unless STATUS.TBRST is 1
   * - 3
     - MATCHB
     - RW
     - [23:0] match value B; a write arms B unless STATUS.TBRST is 1
   * - 4
     - CAPTA
     - R
     - [23:0] time of the latest rising edge of the filtered input
   * - 5
     - CAPTB
     - R
     - [23:0] time of the latest falling edge of the filtered input
   * - 6
     - HOSTREQ
     - W
     - [0] writing 1 sets STATUS.HOSTREQ; reads 0
   * - 7
     - OUTCTL
     - W
     - [1:0] output action now (0 none, 1 set, 2 clear, 3 toggle); [2] set the
       channel's IRQ flag; [3] set the channel's DMA flag (the set request
       leaves the channel one cycle after the write); reads 0
   * - 8
     - TIME
     - R
     - [23:0] current time base as the channel sees it
   * - 9
     - ENTRY
     - RW
     - [10:0] thread start address

Output actions are 0 none, 1 set, 2 clear and 3 toggle. Threads see bits
[23:0] of a register; host reads see the whole word. Every writable field
lies in bits [23:0], so a thread's read-modify-write of CTRL keeps every
field.

Channel behaviour
-----------------

*Input.* ch_in[k] passes through a two-flop synchronizer. With FBYP set the
filtered input PIN is the synchronizer output. Otherwise PIN takes a new level
once the synchronizer output has differed from it in FLEN + 1 consecutive
cycles, so FLEN = 0 adds one cycle to the bypassed path and FLEN = 3 sets
TRANS at edge 7 for a pin change in cycle 0. Lowering FLEN during a count
takes effect at once. While FBYP is set the filter's stored level follows the
synchronizer, so switching the filter on or off shows no stale level. A rising
edge of PIN is a change from 0 to 1 between one cycle and the next. A pin that
is already high when reset ends gives a rising edge two cycles later.

*Edges.* On each rising edge of PIN, CAPTA takes the channel's time; on each
falling edge, CAPTB does. Captures and flags need time-valid. If the edge is
one that EDGE selects, TRANS is set; if TRANS was already set, OVR is set
too, except when a write-one-to-clear of TRANS comes in the same cycle (TRANS
then stays set and OVR is not set).

*Matches.* Match register X (A or B) fires in a cycle when it is armed, time
is valid, and (time - MATCHX) mod 2^24 < 2^23, that is when the time has
reached the value. Firing clears the arm bit, sets the MATCHX flag and applies
ACTX to the output, all on the clock edge that ends the cycle. A reached
compare fires even when the value was passed between two samples, so no match
is missed while the core clock is slower than the time base.

*Output.* ch_out[k] is OUT. In a cycle, the actions apply in the order match A,
match B, OUTCTL write. ch_oe[k] is CTRL.OE.

*Service requests.* A channel requests service while any of STATUS[4:0] is set.
Flags are set only by hardware (and HOSTREQ by its register) and cleared only
by writing 1s to STATUS.

*Time-base restart.* When the core sees time-valid fall, every match register
is disarmed and TBRST is set in every channel. While TBRST is set, writes to
MATCHA and MATCHB store the value but do not arm, so a match computed from the
old time cannot act after the restart. The restart service clears TBRST and
then writes new matches. Core reset clears TBRST and does not set it.

Thread execution
----------------

Thread k serves channel k. It is *idle* after reset. An idle thread with CTRL.EN
set and a service request pending becomes eligible and starts at ENTRY.
A running thread issues one instruction at a time until END, which makes it
idle. If a service request is still pending then, it starts again at ENTRY.
Threads have eight 24-bit registers r0 to r7, all general purpose; their
contents are undefined until written, also after a core reset. A thread is issued at most once every
six cycles, so every result is visible to its next instruction.

Clearing EN while a thread runs stops it from issuing at once; setting EN
resumes it at its next instruction.

Scheduler
---------

In each cycle the scheduler grants one eligible thread, or a host slot, or
nothing. A thread is eligible when it is running or has a request pending, its
EN is set, it has no instruction in FE to ME, and no host channel-register
write to its channel is pending. Threads have three priority levels from
CTRL.PRIO: high, middle and low.

* Within a level, the grant goes round robin: the first eligible thread after
  the level's last granted thread, in rising channel order with wrap-around.
* The middle level counts consecutive grants to the high level while it has an
  eligible thread; the count clears when the middle level is granted or has no
  eligible thread. The low level counts grants to high and middle levels in
  the same way.
* A level whose count has reached 6 is *starved*.
* Precedence: starved middle, starved low, forced host slot, then the highest
  level with an eligible thread, then a host slot that is waiting. A starved
  level without an eligible thread is passed over.
* Host slots are not counted as grants.
* After reset each level starts its round robin at thread 0. A forced host
  slot that meets a starved level waits for the next cycle without one.

So an eligible middle thread waits at most 6 grants to higher levels, and an
eligible low thread at most 7 (the 7th only when both levels starve together).
Host slots may delay either by the forced slots that come between.

Time base
---------

The time base counts in TBCLK. TBCTRL.PRE sets the prescaler: with TBCTRL.EN
set the 24-bit time advances by one every PRE + 1 TBCLK cycles and wraps at
2^24. With EN clear the time holds its value and the prescaler count is
cleared. Core reset clears TBCTRL, and the time base takes that disabled
setting at its next prescaler boundary. A host write of TBCTRL is copied into
TBCLK through a load toggle and acts at the next prescaler boundary; a second
write waits (wait states) until the first has been taken, which
TBSTAT.LOADING shows.

A core reset loads the cleared TBCTRL through the same toggle, once a load in
flight at the reset has been taken, and TBSTAT.LOADING reads 1 until the time
base has taken it. With no load in flight, the time stops within PRE + 4
TBCLK cycles and two core cycles after core_rst_n falls, PRE being the
setting the time base runs with. With one in flight, the time base first
takes that load at its boundary, and the same bound then counts from the
core's view of its acknowledge. The words in flight are held through the
reset. The core sees the time in
Gray code through synchronizers, about 4 to 5 core cycles late.

Global registers
----------------

At 0x3800 + 4 i. Zero after the reset of their domain unless stated.

.. list-table::
   :header-rows: 1

   * - i
     - Name
     - Access
     - Domain
     - Fields
   * - 0
     - ID
     - R
     - core
     - 0x54500120 (block code, version 1, 32 channels)
   * - 1
     - TBCTRL
     - RW
     - core
     - [0] EN; [15:8] PRE
   * - 2
     - TBSTAT
     - R
     - core
     - [0] VALID time valid as the core sees it; [1] LOADING a TBCTRL write,
       or the cleared setting of a core reset, not yet taken
   * - 3
     - TIME
     - R
     - core
     - [23:0] current time
   * - 4
     - IRQ_STATUS
     - R, W1C
     - HCLK
     - bit k set by channel k's OUTCTL[2] write
   * - 5
     - IRQ_ENABLE
     - RW
     - HCLK
     - irq[k] is IRQ_STATUS[k] and IRQ_ENABLE[k], registered
   * - 6
     - DMA_STATUS
     - R, W1C
     - HCLK
     - bit k set by channel k's OUTCTL[3] write
   * - 7
     - DMA_ENABLE
     - RW
     - HCLK
     - dma_req[k] is DMA_STATUS[k] and DMA_ENABLE[k], registered
   * - 8
     - RUNNING
     - R
     - core
     - bit k: thread k running
   * - 9
     - PENDING
     - R
     - core
     - bit k: channel k requests service
   * - 10
     - ISSUE_SNAP
     - R
     - core
     - issued-instruction count at the last PERF_SNAP write
   * - 11
     - CYCLE_SNAP
     - R
     - core
     - core-cycle count at the last PERF_SNAP write
   * - 12
     - PERF_SNAP
     - W
     - core
     - any write copies both free-running 32-bit counters into the snapshots in
       one cycle

Instruction set
---------------

Instructions are 32 bits. Fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:27]
     - OP
   * - [26:24]
     - RD, or COND for BR
   * - [23:21]
     - RS1
   * - [20]
     - I: operand B is the immediate
   * - [19:17]
     - RS2 (when I is 0)
   * - [19:0]
     - IMM20 (when I is 1), sign-extended to 24 bits
   * - [11:0]
     - IMM12 for LUI
   * - [10:0]
     - TARGET for BR
   * - [9:0]
     - OFFSET for LD and ST
   * - [3:0]
     - INDEX for RDC and WRC

A is the value of RS1. B is IMM20 sign-extended when I is 1, else the value
of RS2. Values are 24 bits; results are taken modulo 2^24.

.. list-table::
   :header-rows: 1

   * - OP
     - Name
     - Effect
   * - 0x00
     - ADD
     - RD = A + B
   * - 0x01
     - SUB
     - RD = A - B
   * - 0x02
     - AND
     - RD = A and B
   * - 0x03
     - OR
     - RD = A or B
   * - 0x04
     - XOR
     - RD = A xor B
   * - 0x05
     - SLL
     - RD = A shifted left by B[4:0]; 0 when B[4:0] is 24 or more
   * - 0x06
     - SRL
     - RD = A shifted right by B[4:0], zero fill; 0 when B[4:0] is 24 or more
   * - 0x07
     - SRA
     - RD = A shifted right by B[4:0], filled with A[23]; all A[23] when
       B[4:0] is 24 or more
   * - 0x08
     - SLT
     - RD = 1 if A < B as signed 24-bit values, else 0
   * - 0x09
     - SLTU
     - RD = 1 if A < B unsigned, else 0
   * - 0x0A
     - TGE
     - RD = 1 if (A - B) mod 2^24 < 2^23 (A has reached B), else 0
   * - 0x10
     - LUI
     - RD = IMM12 shifted left by 12
   * - 0x11
     - LD
     - RD = PRAM[(RS1 + OFFSET) mod 1024] bits [23:0]
   * - 0x12
     - ST
     - PRAM[(RS1 + OFFSET) mod 1024] = RS2 value, zero-extended to 32 bits
   * - 0x13
     - RDC
     - RD = own channel register INDEX, bits [23:0]
   * - 0x14
     - WRC
     - own channel register INDEX = RS1 value, zero-extended
   * - 0x15
     - BR
     - if COND holds for A = RS1 and B = RS2 (I is ignored), the next
       instruction is at TARGET
   * - 0x16
     - END
     - the service ends; the thread becomes idle
   * - others
     - NOP
     - nothing

BR conditions: 0 EQ, 1 NE, 2 LT signed, 3 GE signed, 4 LTU, 5 GEU, 6 TGE (A has
reached B, as above), 7 always. Without a taken branch the next instruction
is at PC + 1 modulo 2,048. Only ALU operations, LUI, LD and RDC write RD.

Latency
-------

With the filter bypassed and no contention, a transition on ch_in[k] reaches
the end of the EX stage of thread k's first instruction within 9 core cycles:
one of asynchronous phase, two in the synchronizer, one for edge detection and
the request flag, one in the scheduler and four in FE, DE, OP and EX. The bound is 11 cycles. The testbench measures the latency over
every channel and four pin phases.

Throughput
----------

With six or more eligible threads the pipeline issues in every cycle, also
while the host reads PRAM, status and channel registers. A host PRAM write
costs no slot as long as one of any eight consecutive EX stages holds no LD or
ST; otherwise it takes one forced host slot. Code-store writes and
channel-register writes that wait eight cycles take one slot each.
ISSUE_SNAP and CYCLE_SNAP measure the rate.
