R12 and G7: the scan enable tree timed and repaired
===================================================

R12 is the scan enable stage (eco/scan_en_eco.tcl with eco/scan_en_tree.tcl)
on release 1.2's layout (R8), and release 1.3's layout. G7 is the same stage
on the grade's G6, and release 2.1's layout. Both are read with the capture
constraints of their release (eco/capture_1_3.sdc and
grade90/constraints/capture_2_1.sdc), in which scan_en is a tester input on
SCAN_CLK (10 ns, minimum 0 ns) and no longer held at 0. The tree's figures
come from ``make scan-en-report`` (scripts/scan_en_report.tcl), each corner
extracted as sign-off extracts it and read in a session of its own; the
sign-off figures are sign-off's own. Figures on paths at SRAM pins rest on
the SRAMs' typical view and are estimates.

Measurement before the change
-----------------------------

``make scan-en-report`` on R8 (build/eco12/final.def) and on G6
(build/grade90/final.def) gave the tree that scan stitching builds: one
buf_16 at the port, buf_8 branches of at most 16 leaves per 800 um tile,
and buf_4 leaves of at most 24 pins per 200 um tile. Its last lines on R8::

  ss   6734  3-3  4.285  0.798  31.089  1.786
  FAIL scan enable: ss: slew 4.285 ns in the tree's root level, over 1.5 ns

========================  ===================  ===================
At ss unless named        R8 (release 1.2)     G6 (release 2.0)
========================  ===================  ===================
SE and SCE pins           6,734                6,735
Root net                  24 loads, 3,824 um,  27 loads, 4,132 um,
                          1.742 pF             1.759 pF
Slew at the root's loads  4.285 ns (ss),       3.682 ns (ss),
                          3.022 (tt), 2.183    2.554 (tt), 1.851
                          (ff)                 (ff)
Branches (buf_8)          24, at most 16       27, at most 16
                          leaves, 1.056 ns     leaves, 1.247 ns
Leaves (buf_4)            314, at most 24      327, at most 24
                          pins, 0.798 ns       pins, 0.892 ns
Setup at SE and SCE pins  +31.089 ns           +31.276 ns
Hold at SE and SCE, ff    +0.628 ns            +0.731 ns
========================  ===================  ===================

The worst hold at ff is at u_host.u_core_sync.stage1 on R8 and at
u_tbase.u_return_sync.q on G6. Spans are half the perimeter round a net's
pins. Setup hardly matters (the window is 38.5 ns), as the plan expects.

Repair chosen
-------------

The root level is the cause: one buf_16 drives every branch across the die
through about 9 mm of wire. The leaves and branches are sound, so the stage
keeps them and rebuilds the root net as a placed trunk of buf_16. A tree of
about 430 new leaves would have rerouted some 6,700 pin connections for no
measured gain. The sizes come from the measurement. A buf_8 branch with
0.45 pF over 1,266 um reads 1.25 ns at ss, so a trunk net holds at most
four branch inputs within 1,000 um, and pairs above them lead to one top
driver, each driver at the centroid of its loads and out of the macros'
halos. A repeater every 1,500 um joins the root to the top driver (the
grade's reset tree read 2.5 ns on a 3 mm branch). Branches that read over
1.0 ns at ss become buf_16, two in each layout. Hold at the SE and SCE
pins was positive at ff before, and the deeper tree adds delay, so no hold
cell was needed. Only new and resized cells move, and only their nets and
the root net are routed again.

=============================  ==========================  ==========================
Stage                          R12 (on R8)                 G7 (on G6)
=============================  ==========================  ==========================
Trunk buffers                  17 and 1 repeater           20 and 1 repeater
Branches resized               scan_en_branch_buf_5, _20   scan_en_branch_buf_8, _20
First routing pass             55 violations               588 violations
Nets rerouted (sign-off)       138 against R6              695 against G6
Worst slew in the tree, ss     0.983 ns                    0.972 ns
Worst slew in the tree, ff     0.427 ns                    0.448 ns
Buffers from port to pin       7 to 9                      7 to 9
Hold at SE and SCE, ff         +1.025 ns                   +1.143 ns
Setup at SE and SCE, ss        +31.336 ns                  +30.947 ns
=============================  ==========================  ==========================

Sign-off
--------

R12. ``signoff run signoff/detmold_tpu_1_3.toml -j 8 --record`` gave
SIGNOFF PASS with 30 checks passed. Electrical passed in all three modes
with the tree switching (28 of 28 items), slack 63 of 63, frozen 6 of 6
against R6 (19 cells added, 2 resized and moved, 138 nets rerouted), and
release 1.2's func and shift slack held at every corner (setup +0.428 ns
func and +0.571 ns shift at ss, hold +0.073 ns func and +0.147 ns shift at
ff). Capture hold is +0.058 ns at ff. The mutants check passed with the
new bench (30 of 30, 19 of 20 control), and coverage read 99.8% of lines
and 96.9% of branches.

S7. ``signoff run signoff/detmold_tpu_90_2_1.toml -j 8 --record`` on G7,
with the configuration as it stood before 1f438b0 (no bound yet on cells
added and nets rerouted, and the branch exception as a wildcard), gave
SIGNOFF FAIL with 29 checks passed and goals failed::

  fail setup_slack_func_tt_025C_1v80_ns: 2.2999 (at least 2.306)
  fail setup_slack_func_ff_n40C_1v95_ns: 2.9939 (at least 2.999)
  fail hold_slack_shift_tt_025C_1v80_ns: 0.29114 (at least 0.293)

Everything else passed, drc, lvs, antenna, electrical in every mode and
slack 63 of 63 among them. Setup at ss is +0.762 ns (G6 +0.761 ns) and hold
at ff +0.092 ns, as G6.

The project's checks passed on R12 (``make eco13-checks``): scan enable
report, clock report in three modes, hold-fix share 0.31% (scan enable
class 0.00; the tree's 357 buffers, 3,266 um2, are counted apart), X check,
scan shift through the 16 chains, capture with scan_en switched at 10 ns
and 1 ps (and failing with scan_en rising 1 ns early, falling late, or a
planted D swap: 464, 464 and 16 mismatches), size, and equivalence with
release 1.1's RTL.

Why G7 misses three goals
-------------------------

The trunk's nets cross crowded parts of G6, so the first routing pass left
588 violations (468 shorts), against 55 on R8. The router cleared them by
moving 671 other nets, among them strip_ch_oe_10_0_out of the channel
strip. That net carries the worst func path at tt and ff (ch_oe[10]), whose
strip buffer slowed by 6 ps. The shift hold at tt is at
u_events.u_chan[31].u_channel.u_pin_sync.q.

Both causes were read off the paths of two runs of sign-off's slack and
goals checks alone (``signoff run signoff/detmold_tpu_90_2_1.toml --only
slack,goals``, one with ``-D layout=build/grade90/final.def`` for G6, on
bf2583f), and off the wires of both DEFs with scripts/wire_neighbours.py:

- ch_oe[10], func setup at tt: the launch, the strip's two buf_16 and the
  output buffer are the same cells; the load of strip_ch_oe_10_0 rose from
  459.16 to 461.34 fF, and the stage to strip_ch_oe_10_1 from 1.0724 to
  1.0782 ns. The new trunk buffer scan_en_trunk_buf_0_3 stands under the
  strip's met1 track at about (913, 926) um, and its input pin is reached
  there, so the strip net now bridges 6.4 um on met3 with four vias. The
  net also runs beside two new trunk nets: scan_en_reach_1 for 22.5 um at
  0.46 um and scan_en_trunk_0_3 for 15.2 um at 0.34 um.
- Shift hold at tt: the capture clock reaches u_pin_sync.q 3.1 ps later
  (1.9668 against 1.9637 ns) and the launch 0.9 ps later. The wires of
  clknet_leaf_11_core_clock_tap_1 are unchanged, but its load rose from
  141.66 to 143.57 fF: scan_en_trunk_0_3 runs beside it on met3 for 43.3 um
  at 0.615 um, the next track.

Seven other placements or routings of the same trunk were tried on G6 or
G7 and judged by sign-off's slack and goals checks. None held all twelve
slack goals, so G7 is release 2.1's layout and the three goals stand in
signoff/pending.

===================================================  =============  ================  =================
Attempt                                              Nets changed   func setup, tt    worst other loss
===================================================  =============  ================  =================
G7: free routing                                     695            2.2999 ns         shift hold tt -2.1 ps
Trunk buffers on the old root net's wire             not routed     (first pass 610)  not measured
All other nets held as fixed wiring, clocks held     124            2.2943 ns         shift setup ss -6.7 ps
The same, new cells kept 2 um from clock and strip   133            2.3003 ns         shift setup ss -7.8 ps
Clock, strip and designed nets held                  1,252          2.3039 ns         func setup ss -11.4 ps
G7, trunk buffer 0_3 off the strip, 3 nets routed   see below      2.4336 ns         shift setup ss -24.7 ps
G7, 2 trunk nets routed, obstructions met2 and met3 see below      2.2941 ns         func setup ss -1.7 ps
The same, obstructions on met1 to met4             see below      2.3009 ns         shift setup ss -23.7 ps
===================================================  =============  ================  =================

Holding the other nets' wires kept the strip, but the router then wrote
part of the CORE_CLK trunk (rule clock_trunk) as taper beside new pins or
routed it again, which moved the mean clock arrival that the port budgets
count from. Holding the trunk with its rule's spacing (811 violations
left), or giving the new nets the clock rule (1,850 left), left the router
no room. These attempts were not committed. A way that
keeps every other net would need the new nets routed in a session of their
own and spliced into the DEF; it was not tried.

The sixth attempt went at the two causes above, on G7 itself: a trial
script moved scan_en_trunk_buf_0_3 off the strip's track (the placer put it
one row lower, at (910.8, 922.08) um, every other cell held), and routed
again its two nets and strip_ch_oe_10_0_out. The router took the strip net
on a new path, which mended ch_oe[10] (func setup 2.4336 ns at tt and
3.0736 at ff, both over G6), but scan_en_trunk_0_3 still runs beside
clknet_leaf_11_core_clock_tap_1 for 39.2 um at 0.615 um, so shift hold at
tt stayed at 0.2913 ns. Its repairs also moved other nets (1,071 nets
differ from G6 in the DEF text, against 683 for G7 by the same count) and
its antenna rounds hung 12 more diodes on net35539, the input net of
ch_in[21] (15 diodes against 3), whose
shift setup at ss fell by 24.7 ps (7.4377 against 7.462 ns); shift setup at
tt and ff and shift hold at ff fell below their goals as well, so it missed
five goals to G7's three. The trial script was not committed. What each
attempt shows is that any new wire next to the one clock net or strip net
on a worst path costs more than the picosecond the goals allow; a trunk
that holds them would have to be routed with those nets' neighbouring
tracks kept free. A non-default rule on every new net left 1,850
violations (above); obstructions beside those nets during the reroute, or
global-route capacity taken off their tracks, were then tried.

The last two attempts kept every cell and routed again only
scan_en_trunk_0_3 and scan_en_reach_1, with routing obstructions laid for
the reroute on the free stretches of the two lanes at each side of every
wire of clknet_leaf_11_core_clock_tap_1 and strip_ch_oe_10_0_out (a lane
one width and one spacing from the next), within the new nets' reach and
clear of their cells, and removed before the antenna rounds. A trial
script wrote the obstructions from G7's DEF; it was not committed.

- On met2 and met3 (330 obstructions): the trunk left the clock net's
  side, and shift hold at tt rose to 0.2928 ns, 0.2 ps short of its goal.
  But the trunk then ran beside the strip net on met1 (29.4 um at 0.34 um),
  so func setup fell to 2.2941 ns at tt, and at ss to 0.7594 ns (G6
  0.7610): four goals missed.
- On met1 to met4 (472 obstructions): the nearest new wires ran three
  met1 tracks (1.02 um) and one met4 track (0.92 um) from the strip net,
  but the router's last passes and antenna round rewired the clock net
  itself and added two diodes on net35539, and shift setup at ss fell by
  23.7 ps on the ch_in[21] input path again: func setup 2.3009 ns at tt,
  shift hold 0.2927 ns at tt, seven goals missed.

Each routing change near these nets moves slack by more than the tenth of
a picosecond to a few picoseconds that the three goals leave, and each
reroute on this layout moves other nets as well.

Not run
-------

The views of both releases were made after these runs (``make eco13-views``
and ``make grade21-views``). Gate-level simulation with delays was not run
on either netlist; the capture test is a zero-delay simulation.
