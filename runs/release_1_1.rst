Release 1.1: the AHB reset's release timed at the slave (R8)
=============================================================

Release 1.0 took hresetn as an asynchronous input. Its release reaches the
slave's held address-phase flag (u_host.held_valid) at the clear pin and
hreadyout through logic, with no synchronizer between, so the removal at the
flag and the path to hreadyout were not checked. AHB-Lite releases HRESETn
on an HCLK edge, so release 1.1 times that release as a bus input with the
specification's AHB-Lite budget (11.4 ns, 0.0 ns) and repairs what the new
checks find by ECO on R6's routed database.

Cause
-----

We ran sign-off's slack check on R6's layout with the 1.1 constraints
(``signoff run signoff/detmold_tpu_1_1.toml --only slack -D
layout=build/flow/final.def``). It failed on one endpoint, the first stage of
the bridge's CORE_CLK synchronizer, which took the hresetn port::

  FAIL  slack        43 of 45 items passed, 354 s
    fail setup/func/ss_100C_1v60: -1.3456 ns (at least 0), hresetn to
         u_bridge.u_hresetn_sync.stage1$_DFF_PP0_/D
    fail setup/func/tt_025C_1v80: -0.27871 ns (at least 0), hresetn to
         u_bridge.u_hresetn_sync.stage1$_DFF_PP0_/D

The port arrives 11.4 ns after HCLK's mean arrival (3.62 ns at ss), which is
already past the required time of 14.86 ns at the next core edge (0.64 ns of
setup on the scan flop and 0.4 ns of uncertainty), so no placement of the
flop could meet it. A 12.6 ns bound from the port instead counts the same
input delay with its reference latency and read -4.25 ns (own timing run on
R6 with sign-off's extraction). The removal at held_valid passed, but by
+0.024 to +0.033 ns.

Fix
---

* RTL (eco/rtl.patch): the bridge's synchronizer takes host_rst_sync_n, the
  HCLK domain's synchronous reset copy, in place of the port. Its input is
  then an HCLK register on a one-core-cycle path, and the bridge sees the
  host reset as the slave does, two core cycles later. The slave already
  waits for bridge_ready before it opens a core request.
* Constraints (eco/func_sdc.patch): hresetn gets the bus input delays and
  leaves the asynchronous group. Only the two stages of the HCLK reset
  synchronizer keep an exception, no removal check, with its reason in the
  SDC.
* Layout (eco/reset_release.tcl on R6's 6_final.odb): the first stage's D
  pin moves to the nearest RESET_B net of the slave (a driver 92 um away),
  and a dlygate4sd1_1 goes ahead of held_valid's clear pin. The rest of the
  layout is locked. Three nets are routed again, and repair_timing found no
  hold miss.
* Bench (eco/tb.patch): the reset_host_release run releases hresetn just
  after an HCLK edge during PRAM, channel and global accesses, puts a
  transfer in the first, second and third cycle after release, and checks
  hreadyout and hresp while hresetn is low. The first transfer after release
  takes at most 9 wait states on a quiet core and 10 behind an abandoned
  channel write. It failed on two planted faults (the slave opening a
  request without bridge_ready, and the bridge never seeing the host
  reset), and it passes unchanged on release 1.0's RTL, because a zero-delay
  simulation cannot show a timing fix.

Sign-off's slack rows (sta.tsv, func mode) at the four endpoints, before on
R6's layout and after on release 1.1:

===================================  ======  ========  ========  ========
Endpoint, check                      Start   ss        tt        ff
===================================  ======  ========  ========  ========
held_valid RESET_B, removal, before  port    +0.026    +0.033    +0.024
held_valid RESET_B, removal, after   port    +0.408    +0.229    +0.151
held_valid RESET_B, recovery, before port    +12.023   +12.495   +12.689
held_valid RESET_B, recovery, after  port    +11.611   +12.282   +12.550
bridge stage1 D, setup, before       port    -1.346    -0.279    +0.114
bridge stage1 D, setup, after        stage3  +8.110    +10.130   +10.881
bridge stage1 D, hold, before        port    +0.879    +0.434    +0.280
bridge stage1 D, hold, after         stage3  +2.617    +1.326    +0.837
hreadyout, output setup, before      port    +0.982    +1.901    +2.279
hreadyout, output setup, after       port    +0.987    +1.904    +2.282
===================================  ======  ========  ========  ========

"port" is hresetn and "stage3" u_clocks.u_host_rst.stage3. Hold at hreadyout
is set by u_host.state (+0.523 ns at ff) both times.

Result
------

The whole sign-off run of the 1.1 configuration (R8, ``signoff run
signoff/detmold_tpu_1_1.toml --record`` at commit 386f9c8, 8 threads, about 45
minutes) gave SIGNOFF PASS, and its figures are recorded in
runs/signoff.csv under detmold_tpu_1_1::

  PASS  equiv        6 of 6 items passed, 176 s
  PASS  crossings    12 of 12 items passed, 199 s
  PASS  bench        18 of 18 items passed, 310 s
  PASS  slack        45 of 45 items passed, 375 s
  PASS  rtl          6 of 6 items passed, 448 s
  PASS  frozen       6 of 6 items passed, 472 s
          note: logic: frozen.except allows 1 changes
  PASS  gatesim      24 of 24 items passed, 587 s
  PASS  mutants      2 of 2 items passed, 1124 s
  PASS  lvs          11 of 11 items passed, 1535 s
  PASS  drc          3 of 3 items passed, 2546 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS detmold_tpu_1_1: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R6 (release 1.0)
     - R8 (release 1.1)
   * - setup slack at ss, func and shift
     - +0.423 ns, +0.566 ns
     - +0.423 ns, +0.571 ns
   * - hold slack at ff, func and shift
     - +0.073 ns, +0.147 ns
     - +0.073 ns, +0.147 ns
   * - cells placed, added, moved, removed
     - 36,565
     - 36,566, 1, 0, 0
   * - nets rerouted
     -
     - 3
   * - hold-fix cells (own report)
     - 0.31%
     - 0.31%
   * - CORE_CLK insertion and skew at ss (own report)
     - 3.69 ns, 0.35 ns
     - 3.69 ns, 0.35 ns
   * - coverage, lines and branches
     - 99.5%, 96.3%
     - 99.8%, 96.9%
   * - mutants caught, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - power (estimate), IR drop
     - 117.1 mW, 0.24%
     - 117.1 mW, 0.24%
   * - DRC, router violations
     - 0, 0
     - 0, 0

The hold report's classes moved (cross-domain 0.17% to 0.09%, other 0.13%
to 0.22%) with the same 330 cells, since hresetn's paths are now timed
against HCLK. The own checks on the ECO database all passed: clock report
(every clock at ss, tt and ff in both modes), hold report, X check, scan
shift through all 16 chains, and the equivalence of its netlist with the
patched RTL (``make eco-equivalence``). Given release 1.0's netlist, the
same equivalence check fails and names the bridge synchronizer's first
stage.

Release run
-----------

``signoff run signoff/detmold_tpu_1_1.toml --release`` at commit 4c81dbe, on
R8's layout, ran in about 42 minutes on 8 threads and gave SIGNOFF PASS under
the release bars, its figures within R8's record::

  PASS  slack        45 of 45 items passed, 344 s
  PASS  frozen       6 of 6 items passed, 523 s
          note: logic: frozen.except allows 1 changes
  PASS  mutants      2 of 2 items passed, 1268 s
  PASS  lvs          11 of 11 items passed, 1575 s
  PASS  drc          3 of 3 items passed, 2421 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS detmold_tpu_1_1: 31 passed; not applicable: rebuilt, levels, faults

``make signoff`` in a clean checkout of 4c81dbe, with build/ empty, built
R6's layout again from synthesis (the same final DEF as R6, byte for byte),
made the ECO on it (the same DEF as R8), and ran the whole sign-off of the
1.1 configuration: SIGNOFF PASS with 30 checks passed (its lock check read
N/A, with no lock folder beside the clone). The project checks that follow
passed on the ECO database: the clock report (12 rows, every clock at ss, tt
and ff in both modes), the hold report (0.31%), the X check, the scan shift
through all 16 chains, the size report and the equivalence with the patched
RTL. The whole target took 52 minutes on 8 threads.

Release 1.0 stays as it was. ``make signoff-1.0`` at 2782760 rebuilt R6's
layout, ran the whole sign-off of signoff/detmold_tpu.toml (SIGNOFF PASS, 30
checks passed) and passed the project checks on it, in 48 minutes.

Not checked
-----------

* The crossing check takes hresetn to held_valid on the written reason
  alone (scheme other), as in release 1.0.
* The bench cannot tell release 1.1's RTL from 1.0's, since both make the
  bridge ready on the same HCLK-aligned edge. The change is shown by
  sign-off's slack rows above and by the equivalence checks.
* If hresetn falls during an ERROR response, hresp stays 1 until the next
  HCLK edge. The interface note now says so, and the bench's reset-low check
  starts one HCLK cycle after the fall.
