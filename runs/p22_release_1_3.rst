=====================================
P22: release 1.3, the signed-off build
=====================================

Run P21 left release 1.3 with two misses: the clock slew at TT on 6 pins behind
reload entry 0's gate (61.3 ps, limit 60) and the tree-stage setup (+50.2 ps, bar
+58.8). Both were mended in the flow, and ``make signoff SIGNOFF_ARGS=--record``
ran in a fresh clone with an empty HOME and build folder on 8 threads, from 16:43.
It gave ``SIGNOFF PASS l1d`` with every own check, the views and the supply pins
passing. ``signoff run --release`` then ran on the same results and gave
``SIGNOFF PASS l1d: 29 passed``, its record check comparing the figures with
``runs/signoff.csv``.

Tree-stage margin
=================

The tree step's setup repair aimed at +60 ps and ran once, then hold repair::

   repair_timing -setup_margin 60 ... -setup
       final |  0 |  28 |  31 | ... |  49.187 | ... | u_gather_queue.entry\[3\].u_gate.u_icg/ENA
   [WARNING RSZ-0062] Unable to repair all setup violations.
   repair_timing ... -hold:  Inserted 340 hold buffers.
   worst slack max 50.20

Hold repair also put an HB2xp67 (92 ps) on ``lsu_req_valid`` behind its input
buffer, where it served a hold-violating request-queue input and the path to
``lsu_req_ready`` together, and one on ``u_pipeline.gather_addr[38]`` on the way to the
gathering queue's gate enable. The setup repair now aims at +70 ps (setup repair at
global route too), and setup and hold repair run twice in turn. Trials on the placed
database of this rebuild, before the clone::

=========================================  ========  ==========  ===========
Tree step repair                           WNS (ps)  Hold (ps)   Hold cells
=========================================  ========  ==========  ===========
one pass, aim +60 (P21's)                  +50.2     +14.4       340
hold repair with a +100 ps setup margin    +49.6     +14.4       343
two passes, aim +60                        +58.2     +14.4       344
two passes, aim +70 (taken)                +60.8     +14.4       348
two passes, aim +70, sink clusters of 12,  +57.7     +13.8       see trial
25 um
=========================================  ========  ==========  ===========

The second setup pass needed only resizing (11 to 23 cells), and the second hold
pass 4 or 5 cells. The clone's tree step gave the same +60.77 ps at 8 threads as the
trial at 4.

Clock slew at TT
================

The leaves of the reload entries' gated trees are long because those registers sit
along the compare logic that reads them. A BUFx24 leaf of entry 0 served sinks from
y = 78 um to y = 188 um, and its slew is set by the wire, so a larger driver does
not help. The tree step's estimate cannot pick such leaves out: with clock wires
estimated on M5 it puts the TC data leaves at up to 88 ps at TT, where extraction
reads every one of them under 57 ps. Sink clusters of 12 and 25 um
in the tree builder (trial above) left entry 0's leaf at 62 ps estimated and cost
3 ps of setup, so it was not taken.

The ECO round now loads the typical corner, times every register clock pin on the
routed database's extraction, and splits a leaf net with a pin over 57 ps into two
halves along the longer side of its loads, each behind a BUFx8 at its centre. The
rounds repeat until one finds nothing to repair. On P21's database, rebuilt here
with the old tree step, round 1 read 61.4 ps on the pin where sign-off read 61.348
ps, split 3 leaves and routed 11 nets with no new marker; round 2 read 54.3 ps and
left the database as it was, and a sign-off run on it failed only on the pending row
that it made stale. In this run::

   ECO: clock pin slew at TT 67.3 ps worst (u_reload.entry[0].line_q[36]$_DFF_P_/CLK), 15 of 6971 pins over 57.0 ps on 3 nets
   ECO: setup WNS 44.7 ps, hold WNS 7.0 ps, 0 slew and 0 capacitance violations
   ECO: 6 clock buffers in front of the halves of 3 clock nets
   ECO route: no new marker to repair after round 2, 10 nets routed or repaired
   ECO: clock pin slew at TT 56.8 ps worst (u_reload.entry[1].line_q[35]$_DFF_P_/CLK), 0 of 6971 pins over 57.0 ps on 0 nets
   ECO: setup WNS 43.2 ps, hold WNS 7.1 ps, 0 slew and 0 capacitance violations
   ECO: nothing fails on extracted parasitics, so the database is left as it is

Commits
=======

The clone was made at bf2b45e (the tree step's change). The ECO rounds (7781a84)
were written and tried on P21's rebuilt database while the clone routed, and the
clone was brought to 7781a84 during its detailed route, before the ECO step, and to
db6b9d0 (the stale clock row taken out of ``signoff/pending``) before the sign-off
run. Neither commit changes a file that the steps up to GDS read. The
``--release`` run was made at 16bf1a0, which adds only the recorded figures and
removes the ``stage_margins`` row.

Results
=======

::

   PASS  clocks       10 of 10 items passed, 444 s
   PASS  slack        36 of 36 items passed, 108 s
   PASS  drc          3 of 3 items passed, 654 s
   SIGNOFF PASS l1d: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   (--release)  PASS  lock  2 of 2   PASS  record  21 of 21
   SIGNOFF PASS l1d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   stage               database      parasitics     WNS ps     TNS ps   bar ps  result
   placed              3_place.odb   placement       150.6        0.0    117.6  met
   clock tree          4_cts.odb     placement        60.8        0.0     58.8  met
   routed, extracted   6_final.odb   spef             42.8        0.0      0.0  met

   clock_skew: slow 68.5 ps, fast 49.0 ps (latest u_reload.entry[0].line_q[36], behind a split leaf)
   vt_mix: SLVT 0.0%      scan_shift_sim: 8 chains PASS      four_state_reset: PASS (RTL, final netlist)
   rc_correlation: flow's estimate 1.19% mean, +4.11% worst; fresh fit 2.95%, +5.69%
   views_timing: PASS, every figure within 1.0 ps of sign-off      views-check: PASS
   supply_pins: PASS: 2 supply pins with 26 shapes as in tests/cases/supply_pins/l1d_release.lef

=========================================  =========  =========  =========
Figure                                     P10 (1.0)  P21 (1.3)  P22 (1.3)
=========================================  =========  =========  =========
cells after synthesis                      31,401     31,792     31,792
setup WNS placed (ps)                      +134.0     +150.6     +150.6
setup WNS tree (ps)                        +64.2      +50.2      +60.8
setup WNS routed, extracted (ps)           +53.1      +37.4      +42.8
hold WNS at FF (ps)                        +7.1       +10.3      +7.1
clock pin slew at TT, worst (ps)           pass       61.3       56.8
skew SS / FF, own check (ps)               47.5/39.4  35.2/31.8  68.5/49.0
power at TT (mW)                           88.5       88.9       88.9
standard-cell area (um2)                   5,629      5,701      5,706
wire length (um)                           439,558    446,241    446,667
=========================================  =========  =========  =========

The skew rose by 33 ps at SS because the split leaves' registers get one buffer more
and arrive up to 50 ps after the mean. It stays under the 80 ps target, and sign-off's
port-register skew is 35.0 ps. The hold WNS at FF fell from +10.3 to +7.1 ps. Neither
was repaired further.
