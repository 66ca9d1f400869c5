P1: first placement
===================

The first full-size netlist (30,058 cells, 6,235 flops) was placed on the
planned floorplan and repaired. Synthesis had counted the clock met with
0.04 ns to spare by its own wire estimate.

Placed timing at ss_100C_1v60 missed by 2.71 ns (TNS -70.3 ns). The worst
paths all crossed the floorplan between the pipeline in the middle of the
band, the host bridge on the south edge, the SRAM rows in the north and the
event unit in the south-east corner:

::

  -2.715  u_pipe.op_tid[0]/Q       -> u_pipe.ex_b[14]/D
  -2.562  u_bridge.addr_q[6]/Q     -> u_bridge.rdata_q[5]/D
  -2.044  u_bridge.chw_req/Q       -> u_bridge.rdata_q[19]/D
  -1.837  u_tsync.time_copy[73]/Q  -> u_events.u_chan[4].u_channel.out_level/D
  -1.089  u_code.g_bank[3].u_sram.u_macro/dout1[10] -> u_bridge.rdata_q[10]/D

Diagnosis: the thread and host channel-register reads went from a register
in the pipeline or bridge, through the 32-channel multiplexer in the event
unit, and back in one cycle; the SRAM port-1 read data had half a cycle to
reach the bridge; the time copies sat in the time-sync unit at the
south-west, far from their comparators.

Fix, in the RTL: both channel-read multiplexers are registered next to the
channels, RDC takes its value from that register in EX, SRAM port-1 data is
registered beside the macros, the bridge's read data loads only from
registers, and the four time copies moved into the event unit. Synthesis
also tightens setup by 2 ns, because it sees neither these wires nor scan,
skew or repair; that cost 0.1% of cell area. Nothing visible changed except
that host reads of the code store and PRAM take 6 HCLK cycles instead of 5,
within the bound of 8. The result is run P2.
