G8: the scan enable stage with every other net's wires held
===========================================================

G7, the scan enable stage on G6 with free routing, missed three of release
2.1's goals, which hold G6's func and shift slack to the picosecond: the
router cleared the trunk's 588 first-pass violations by moving 671 other
nets, among them the ch_oe[10] strip net, and a trunk net ran beside a
clock net (record `R12 and G7 <r12_g7_scan_enable.rst>`_). Every trial on G7
routed with the other nets movable, so every reroute moved other nets too.
The record of G7 named the way it had not tried: route the new nets with
every other net's wires fixed. G8 is that stage. All figures below are
from sign-off's slack and goals checks (``signoff run
signoff/detmold_tpu_90_2_1.toml --only slack,goals -j 8 -D layout=DEF``) on
each trial's DEF, against the same checks on G6 (run ``g6_slack``), unless a
whole run is named. The trial scripts were not committed; what they showed
is in eco/held_wiring.tcl.

How the wires are held
----------------------

The router loads the routed nets of a design and may move any of them to
make way (its own help says so of detailed_route), and marking the other
nets dont_touch changed nothing: a run with all 37,821 other nets marked
routed exactly as G7 (588 first-pass violations, the same wire length).
What it keeps is fixed metal: supply wiring, special wiring and
obstructions.

- Obstructions: every shape of every other net as a routing obstruction
  (2,057,686 of them, 1,420,363 when only nets near the new nets' guides
  were held, 855,569 with only their shapes near the guides). The router's
  search for ways into pins ran on one thread for over 30 minutes in the
  first without end; the smaller two were still in that step after 2 and 6
  minutes. All three were stopped.
- Special wiring: each other net's wire detached (the wire stays in the
  database) and laid as special wiring of the same net, one box per shape
  and one via box per via (1,092,376 boxes), the net marked special. The
  route then took seconds. After it the special wiring is removed, the
  net's special mark cleared and the wire attached again, so its DEF text
  is the same as G6's.

Trials
------

Each row is one run of the stage on G6 with held wiring; goals missed are
of the twelve slack goals.

=====  ====================================================  =============  ==========================================
Run    Change                                                Goals missed   What the paths showed
=====  ====================================================  =============  ==========================================
H1     held wiring alone                                     not judged     12 new pins shut in by held metal (buf_16
                                                                            A and X); the route stopped
H2     nets with metal over a new cell routed again (74),    7              shift setup ss -7.1 ps: the ch_in[21]
       a new cell under a guarded net's metal moved a row                   input net (load_slew35539's output) 4.2 fF
       (two cells); a diode and a gate with an open                         more; func setup tt -1.6 ps, shift hold tt
       output added by the antenna cure (23 cells)                          -0.25 ps
H3     as H2, antennas cured by bridges alone (21 cells)     7              the same figures as H2
H4     as H3, two lanes each side of the guarded nets,       4              core_clock_trunk 617.07 -> 635.24 fF; a
       lanes cut back by twice the spacing from any metal                   held net loses its non-default rule, so
                                                                            new wire came to 0.3 um of the trunk
                                                                            (rule: 0.6 um); the cut removed the lanes
                                                                            beside off-track clock wires, and
                                                                            u_events._07900_ ran beside
                                                                            clknet_leaf_11_core_clock_tap_1 for 59 um
H5     held shapes of nets with a non-default rule laid      not judged     the route ended with 33 violations and the
       wider by the rule's spacing, two uncut lanes each                    retry routed 16 nets with others movable
       side
H6     as H5 with one lane each side                         0              all twelve goals met (below)
=====  ====================================================  =============  ==========================================

The lanes are routing obstructions on the next track beyond each edge of
every wire of the guarded nets, on the wire's own layer, kept 1.5 um clear
of the pins of the nets to be routed, and off the ports, the macros and
the die's edge. They overlap held metal here and there, which the router's
count at the end of a route reads as violations (12,234 in H6); the stage
removes the lanes and gives back the wires before it counts violations
again (``detailed_route -check_only``), which read 0 in H6.

The guarded nets are those of every path of G6 within 25 ps of the worst
slack in func and shift, setup and hold, at ss, tt and ff, with their
launch and capture clock paths: 172 nets, which ``make grade21-guard-nets``
(scripts/guard_nets.tcl) finds from G6 extracted at each corner as
sign-off extracts it; its worst figures are sign-off's (0.7610, 2.3065,
2.9992 ns of setup in func at ss, tt, ff; 0.5609, 0.2932, 0.1577 ns of
shift hold). Within 25 ps lie 1 to 16 paths per corner and side. Every
clock net is also guarded against routing again and against a new cell
under its metal.

H6's figures against G6 (run ``t8_s21``)::

  setup_slack_func_ss     0.761042 -> 0.765275   +4.23 ps
  setup_slack_func_tt     2.306515 -> 2.307254   +0.74 ps
  setup_slack_func_ff     2.999165 -> 2.999519   +0.35 ps
  hold_slack_func_ss      0.237569 -> 0.237501   -0.07 ps
  hold_slack_func_tt      0.152816 -> 0.152800   -0.02 ps
  hold_slack_func_ff      0.092548 -> 0.092548    0.00 ps
  setup_slack_shift_ss    7.462424 -> 7.463209   +0.78 ps
  setup_slack_shift_tt    9.122499 -> 9.122978   +0.48 ps
  setup_slack_shift_ff    9.911395 -> 9.911362   -0.03 ps
  hold_slack_shift_ss     0.560855 -> 0.560524   -0.33 ps
  hold_slack_shift_tt     0.293202 -> 0.293169   -0.03 ps
  hold_slack_shift_ff     0.157699 -> 0.159272   +1.57 ps

Each goal is G6's figure rounded down to the picosecond, so every one is
met, the narrowest by 0.17 ps (shift hold at tt) and 0.36 ps (shift setup
at ff). These margins are far below any model's accuracy; they say that
the stage leaves the paths that the goals rest on as G6 has them, not that
the layout is faster.

G8
--

H6's stage became eco/held_wiring.tcl, sourced by eco/scan_en_eco.tcl when
ECO_HOLD_WIRING is set, which ``make grade21-layout`` does with
grade90/scan_en_guard_nets.txt. Release 1.3's stage runs as before: after
the change ``make eco13-layout`` rebuilt R12 byte for byte (final DEF
8aa7586a32ef61ffaf9349e9406e9c023ac7542696e19a52262a43e3f2f067a0).
The stage's log on G6::

  [INFO FLW-0066] round 1: scan_en_trunk_buf_0_0 at 552000 465120 is under clknet_leaf_8_core_clock_tap_0
  [INFO FLW-0066] round 1: scan_en_trunk_buf_0_3 at 913100 924800 is under strip_ch_oe_10_0_out
  [INFO FLW-0060] 23 cells new or changed, 24 nets rerouted
  [INFO FLW-0063] 172 nets guarded by 7638 lane obstructions, 1042 places kept clear
  [INFO FLW-0061] 37747 nets held as 1092376 special shapes
  [INFO FLW-0062] 37747 nets given back their wires

The nets, cells and special nets of G8's final DEF are those of H6's. In
the DEF text against G6, 77 nets changed (the root, the output nets of
the two resized branches and the 74 routed again) and 21 are new; 21 cells
were added (20 trunk buffers and one repeater). The final DEF's sha256 is
47aaaee90c17d3860f74a2e436bbd53b5106f8bd9c38e8ac9445d75c05b9d1e6.

Sign-off
--------

S9. ``make signoff-2.1 SIGNOFF_FLAGS=--record`` on 54de208 (G8 built by
``make grade21-layout``) gave **SIGNOFF PASS** with 30 checks passed::

  PASS  frozen       6 of 6 items passed, 608 s
  PASS  electrical   28 of 28 items passed, 612 s
  PASS  slack        63 of 63 items passed, 620 s
  PASS  routing      6 of 6 items passed, 1094 s
  PASS  mutants      2 of 2 items passed, 1247 s
  PASS  lvs          11 of 11 items passed, 1858 s
  PASS  drc          3 of 3 items passed, 2954 s
  PASS  goals        17 of 17 items passed, 0 s
  SIGNOFF PASS detmold_tpu_90_2_1: 30 passed; not applicable: rebuilt, levels, faults, record

Against G6: 21 cells added and 98 nets rerouted (sign-off's figures; the
bound is 695). Setup at ss is +0.765 ns in func (G6 +0.761), hold at ff
+0.0925 ns in func and +0.0929 ns in capture; every one of the twelve slack
goals holds with the figures of H6 above, since G8 is H6's layout. The
figures went to runs/signoff.csv.

The project's checks that ``make signoff-2.1`` runs after sign-off passed
on G8::

  corner     pins   depth  tree slew  pin slew    setup     hold
  ss         6735     7-9      0.972     0.893   30.701    3.203
  tt         6735     7-9      0.596     0.530   34.194    1.768
  ff         6735     7-9      0.416     0.381   35.770    1.183
  PASS scan enable: slew at most 1.5 ns and setup and hold met at every SE and SCE pin at ss, tt and ff

  class             cells   area_um2  share_%
  cross_domain       28.0      250.2     0.06
  macro_pin           0.0        0.0     0.00
  scan_shift         21.2      168.9     0.04
  scan_capture        0.0        0.0     0.00
  scan_enable         0.0        0.0     0.00
  other             226.8      984.7     0.22
  unattributed        0.0        0.0     0.00
  total               276     1403.8     0.31
  scan enable tree, not counted: 376 buffers, 3490.8 um2

The clock report passed in func, shift and capture (CORE_CLK 3.277 ns of
insertion and 0.398 ns of skew at ss, HCLK 2.923 ns, TBCLK 2.789 ns,
SCAN_CLK 3.375 ns), and so did the X check, scan shift through the 16
chains, scan capture at 69 first stages with scan_en switched (failing, as
it must, with scan_en rising 1 ns early or falling late, 476 mismatches
each, and with a planted D swap, 16), size (37,887 cells placed) and
equivalence of G8's netlist with the grade's RTL (EQUIVALENT, exit 0).
The guarded-net list was found again by ``make grade21-guard-nets`` (the
same 172 nets, exit 0), and the same target given a list with ch_oe[10]
taken out failed ("the guarded nets differ", exit 2).

Not run
-------

Gate-level simulation with delays was not run on G8's netlist; the capture
test is a zero-delay simulation, as for G7.
