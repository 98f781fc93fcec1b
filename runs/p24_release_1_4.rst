=====================================================
P23 and P24: metal width and short-edge spacing, 1.4
=====================================================

Sign-off's DRC runs the flow's KLayout deck on 69 of the die's 345 windows of 10 um, and
judges no marker of the rules that it lists as broken by stock blocks. Two kinds of fault
are therefore not shown by ``SIGNOFF PASS``: a rule outside that list in a window that the
draw leaves out, and a gap that the deck itself does not measure. Both were measured over
the whole die with the own check ``scripts/metal_rules.py`` (``make check-metal``), which
reads the GDS and applies, from the ASAP7 design rule manual, the largest width of M4 to M7
(W.2) and the spacing of M1 to M3 by the lengths of the facing edges (S.1 to S.6).

P23: release 1.3's layout rebuilt
=================================

P23 is ``make flow`` at commit 32fba1e (release 1.3's flow) in a fresh build folder, run to
the routed database and GDS. ``scripts/metal_rules.py`` on its ``6_final.gds``:

=========  ==========================================================  ======
Rule       What                                                        Places
=========  ==========================================================  ======
M5.W.2     macro stack pads 708 nm wide, limit 480                     1,900
M7.W.2     macro stack pads 716 nm wide, limit 640                     1,900
M3.S.2     an M3 wire 21 nm from the 34 nm side of a rail stack's M3   398
           pad (142 x 34 nm), limit 25 (tip to side)
=========  ==========================================================  ======

Causes:

- The macro grid's M4 to M9 stacks were drawn with 7 cuts at the 0.114 um pitch, so every
  pad on M5 and M7 of a stack was 7 cuts wide. M5.W.2 is one of the rules that sign-off
  does not judge; M7.W.2 is judged, but only in the windows drawn, and release 1.3's
  sign-off run (P22) passed with the same stacks. Three of the places: (50.102, 54.864), (93.302, 38.688) and
  (116.102, 20.640) um.
- The rail stacks (M2 rails up to the M5 straps) put a 142 x 34 nm pad on M3. Its 34 nm
  sides are short edges, so the manual asks 25 nm from a wire's end to them. The router
  keeps the technology LEF's 18 nm. The deck's M1 to M3 rules by edge length drop every
  marker that touches an edge of the length class that the rule leaves out, so it misses
  such gaps. A synthetic layout showed the deck missing tip to tip at 25 nm, tip to side
  at 20 nm and side to side at 16 nm with aligned ends. All 398 places are on one supply's
  straps, at x = 8.021 um and every 10.8 um from there.

P24: release 1.4, the signed-off build
======================================

The fix (commit 6116475):

- ``flow/pdn.tcl``: the macro stacks are 4 cuts wide (``-max_columns 4``), pads 0.374 um.
  The stacks' V5 is one cut in either case.
- ``flow/pdn_pads.tcl`` (after the power grid): each rail stack's M3 pad is drawn 38 nm
  tall, so its sides are long edges, whose spacing is 18 nm. 2,460 VDD and 2,474 VSS
  stacks.

``make signoff SIGNOFF_ARGS=--record`` ran at 6116475 in a fresh clone with an empty HOME
and build folder, from 09:23 to 11:06. It gave ``SIGNOFF PASS l1d: 28 passed`` and
every own check, the views and the supply pins passed. ``signoff run --release`` on the
same results, with these figures committed in ``runs/signoff.csv``, gave
``SIGNOFF PASS l1d: 29 passed``. The DRC check reported::

   PASS  drc          3 of 3 items passed, 640 s
           note: the deck ran on 69 of the die's 345 windows; --seed draws others
           note: 25336 markers lie in 18 rules that stock blocks break too, and are not judged

``signoff run --only drc --seed 11``, one of whose windows holds the first M7.W.2 place
of release 1.3's layout at (50.102, 54.864) um, passed on the same GDS::

   PASS  drc          3 of 3 items passed, 694 s
           note: 25619 markers lie in 20 rules that stock blocks break too, and are not judged

``scripts/metal_rules.py`` on the ECO GDS::

   metal_rules: /work/release/build/flow/results/asap7/l1d/eco/6_final.gds, die 146.880 x 220.320 um, read whole
   metal_rules: M4.W.2 width at most 480 nm: 0 shapes over
   metal_rules: M5.W.2 width at most 480 nm: 0 shapes over
   metal_rules: M6.W.2 width at most 640 nm: 0 shapes over
   metal_rules: M7.W.2 width at most 640 nm: 0 shapes over
   metal_rules: M2.S.1: no gap under its spacing
   ...
   metal_rules: M3.S.6: no gap under its spacing
   metal_rules: PASS

=========  =====  =====
Rule       P23    P24
=========  =====  =====
M5.W.2     1,900  0
M7.W.2     1,900  0
M3.S.2     398    0
=========  =====  =====

The flow's whole deck, its M2 to V9 sections only, was also run with KLayout over the whole
of P24's ECO GDS (6,150 s on 5 threads). Every marker lies in a rule that sign-off lists
as broken by stock blocks: M8.W.2 13,166, M4.S.5 1,694, V1.S.4 1,424, M8.S.8 919,
M8.S.6 422, M5.S.5 302, M4.S.3 32, M9.S.7 13, M9.S.8 13, M4.S.4 10 and 14 markers of
V2 to V7 AUX.2. Its M1 and front-end sections were not run on the whole die.

M1 was added to the own check after the run, and the check was run again on P24's ECO GDS
(1 min) and on P23's GDS. The cells' M1 alone has no place. With the flow's V1 landing pads
and rails added there are places under four of the six rules. At each of four places
looked at, a V1 pad (18 x 22 nm) juts about a nanometre out of a cell's pin and leaves
short edges next to the neighbouring pin::

   metal_rules: M1.S.1: no gap under its spacing
   metal_rules: M1.S.2: 4261 gaps under 25 nm, narrowest 18.0 nm, a rule that stock blocks break, not judged
   metal_rules: M1.S.3: no gap under its spacing
   metal_rules: M1.S.4: 5063 gaps under 31 nm, narrowest 19.0 nm, a rule that stock blocks break, not judged
   metal_rules: M1.S.5: 1765 gaps under 31 nm, narrowest 20.0 nm, a rule that stock blocks break, not judged
   metal_rules: M1.S.6: 3325 gaps under 20 nm, narrowest 19.2 nm, a rule that stock blocks break, not judged

P23 had 4,298, 5,013, 1,743 and 3,389 under the same rules. ORFS's stock asap7 ``gcd``
example, built here with its own configuration, measured the same way gives 84, 19, 10
and 17 places under the same four rules with the same narrowest gaps, none under M1.S.1
or M1.S.3, and none in its cells alone. These four rules are among those that sign-off
lists as broken by stock blocks, so the check counts them and does not judge them.

The check also measures the M4 to M7 ends on adjacent tracks (S.3, 40 nm along the
track), which it added after the run. On P24's ECO GDS::

   metal_rules: M4.S.3: 19 ends on adjacent tracks under 40 nm apart, closest 22.0 nm, a rule that stock blocks break, not judged
   metal_rules: M5.S.3: no ends on adjacent tracks under 40 nm apart
   metal_rules: M6.S.3: no ends on adjacent tracks under 40 nm apart
   metal_rules: M7.S.3: no ends on adjacent tracks under 40 nm apart

The deck's 32 M4.S.3 edge markers over the whole die fall on the same 19 places. On a
synthetic layout the deck missed a diagonal case of this rule, so its count is not
taken as the measure.

ECO rounds and figures
======================

::

   ECO: clock pin slew at TT 127.9 ps worst (u_reload.entry[1].line_q[40]$_DFF_P_/CLK), 15 of 6971 pins over 57.0 ps on 1 nets
   ECO: setup WNS 61.9 ps, hold WNS 2.2 ps, 1 slew and 0 capacitance violations
   ECO: 2 clock buffers in front of the halves of 1 clock nets
   ECO: clock pin slew at TT 51.3 ps worst (u_reload.entry[0].line_q[53]$_DFF_P_/CLK), 0 of 6971 pins over 57.0 ps on 0 nets
   ECO: setup WNS 61.9 ps, hold WNS -5.3 ps, 0 slew and 0 capacitance violations
   ECO: 0 delay cells in front of endpoints that hold repair left
   ECO: 1 new or resized cells, 2 nets to route
   ECO: clock pin slew at TT 51.3 ps worst (u_reload.entry[0].line_q[53]$_DFF_P_/CLK), 0 of 6971 pins over 57.0 ps on 0 nets
   ECO: setup WNS 61.9 ps, hold WNS 2.4 ps, 0 slew and 0 capacitance violations
   ECO: nothing fails on extracted parasitics, so the database is left as it is

Recorded by sign-off (``runs/signoff.csv``): setup +62.0 ps at SS, hold +2.1 ps at FF,
standard-cell area 5,703.16 um2, 444,679 um of wire, 88.86 mW on the workload at TT.
Own checks: skew 52.0 ps at SS and 38.3 ps at FF; stage margins +147.7 ps placed and
+64.2 ps after the clock tree (bars +117.6 and +58.8); RC correlation 1.37% mean and
+4.48% worst with the flow's estimate, 2.32% and +5.55% with a fresh fit; 0% SLVT of
36,625 cells; 8 scan chains shifted with no wrong bit; four-state reset on the RTL and
the final netlist.

Hold at FF is +2.1 ps, 5.0 ps less than release 1.3's: after the second round's hold
repair the third round read +2.4 ps on the typical setup and left the database.

.. image:: p24_release_1_4.png
