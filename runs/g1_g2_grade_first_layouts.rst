G1 and G2: the 90 MHz grade's first routed layouts
==================================================

G1 and G2 are the grade's first builds from its own sources (grade90/rtl,
grade90/constraints, grade90/config.mk) through detailed routing and the ECO
stage, with the 79 MHz grade's hooks unchanged. Synthesis takes 12 s and the
flow from the netlist to the routed database about 6 minutes on 4 threads.
Figures are sign-off's (``signoff run ... --only slack,electrical,clocks``
on the routed DEF, and the whole run S1 on G1's final layout), at ss with
OCV unless a corner is named.

G1: hreadyout from a register alone
-----------------------------------

Sources of 10eb1a0: hreadyout straight from an HCLK register that hresetn
sets. The hresetn to hreadyout path of T1 is gone, and the routed layout met
setup and hold in every mode at every corner before any ECO.

.. list-table::
   :header-rows: 1

   * - Figure
     - G1 routed, before the ECO
     - G1 final (S1)
   * - func setup, worst path
     - +0.185 ns, time_copy[2][4] to u_chan[23].out_level
     - +0.179 ns
   * - hold, worst
     - +0.043 ns (shift, ff)
     - +0.057 ns (capture, ff)
   * - slew over 1.5 ns at ss
     - 17 pins, the router's antenna-load gates
     - none
   * - core reset recovery
     - +0.439 ns, through about 50 repair buffers in series
     - not read
   * - own clock report, CORE_CLK at ss
     - not run
     - 4.071 ns latest register, skew 0.571 ns (limit 3.8 ns)

The ECO stage (two rounds of hold repair in shift with a 0.05 ns margin and
repair_design) added 317 cells and rerouted 548 nets.

The whole run S1 on G1's final layout failed:

- bench: reset_host_release fails at both periods with ``MISMATCH hreadyout 0
  hresp 0 while hresetn is low, expected 1 0`` (20 times). The run drops
  hresetn at 0.5 of a core period after a rising edge, which is the instant
  of the falling edge at which the bench samples hreadyout. A register's set
  lands after that sample in simulation, where release 1.1's gate had
  already raised the port. coverage, mutants and gatesim failed on the same
  run.
- antenna: two nets into code bank 0 (wmask0[3] at a side-area ratio of 2606
  against 400 on met4, din0[11] at 3702 against 3313). The router's own
  check read none.
- drc and lvs did not run, since the configuration named no GDS yet.
- record: no row yet.

slack, electrical, clocks, crossings, equiv, rtl, ir (0.25%), power
(125.6 mW, an estimate, since the SRAMs' power is only that of
power.macro_mw), grid, routing and the goals (issue rate 1000, pin latency
10 cycles, die 5.54 mm2) passed.

G2: hreadyout from the register ORed with the assertion of hresetn
------------------------------------------------------------------

Sources of 1b83dbe. We tried the library's set flop as an instance first: its
model raised the port in the instant of the fall, but the bench's ready
signal is the port itself, so the RTL registers that sample hready then read
the new value on the same edge, and reset_host failed too. The OR of ready_q
and the assertion passes every run of the bench at both periods; the
release of hresetn cannot change the port through the gate, since ready_q is
set while hresetn is low, and func.sdc and shift.sdc give that gate a false
path with this reason. A lockstep comparison with release 1.1's slave
(grade90/checks.mk) shows no mismatch over 5 seeds of 200,000 HCLK cycles
and rejects three broken copies.

The new netlist was placed very differently: the flow's WNS was -0.55 ns
after the tree and -0.10 ns at global route (G1: 0.00 and +0.05), and the
routed layout missed func setup by 0.087 ns (u_pipe.op_tid[1] to
u_events.rd_data[9]) with 56 pins over the slew limit. Before the shift false
path, the ECO's own reading in shift was -2.465 ns on the gate's path.

The ECO stage was changed to a round in func (repair_design, setup with a
0.05 ns margin, hold) and a round in shift (hold), each followed by antenna
repair. Its func round took setup to +0.052 ns and slew to no miss in its
own reading, but its detailed routing did not converge: the router restarted
its fourth pass 15 times between 15 and 26 spacing violations over 15
minutes, and we stopped it. G2 has no final layout.

What followed
-------------

The clock report and the reset path showed the plan's items were needed, not
optional: CORE_CLK 0.27 ns over its limit and a reset recovery of 10 ns
through repair buffers. The next build takes the grade's tree hooks and its
designed nets (run G4).
