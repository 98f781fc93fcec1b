====
Runs
====

Every run that decided something, in order. Timing is setup and hold slack at the SS corner
(hold at FF once the clock tree exists), with 5% OCV, 10% on the typical-only macros and
35 ps (setup) or 8 ps (hold) of uncertainty. Placement figures use ideal clocks and the
placement parasitic estimate, so hold there is not meaningful and is left out. P5's figures
are those of the flow's own session after its repair at global route. Area is the
standard-cell area without the 12,172 um2 of macros.

======  ===============  =========  =========  ========  ==========  =====  ===========  ============================
Run     Stage reached    WNS (ps)   TNS (ps)   Hold      Overflow    DRC    Cells (um2)  Record
======  ===============  =========  =========  ========  ==========  =====  ===========  ============================
P1      placement        -26.2      -791       n/a       n/a         n/a    5,207        p1_first_placement.rst
P2      placement        +57.2      0          n/a       n/a         n/a    see record   p2_registered_tc.rst
P3      placement        +114.8     0          n/a       n/a         n/a    see record   p3_port_paths.rst
P4      placement        +127.1     0          n/a       n/a         n/a    5,086        p4_frozen_rtl.rst
P5      global route     +60.5      0          +14.7     0           n/a    see record   p5_clock_tree_and_global_route.rst
P6      GDS              +40.9      0          +5.5      0           0      see record   p6_routed.rst
P6s     sign-off         +32.8      0          +9.6      n/a         3,595  6,018        p6_signoff.rst
P7      sign-off         +54.0      0          +4.5      0           1,648  6,097        p7_fixed_outline.rst
P7v     sign-off         +54.0      0          +4.5      0           0      6,097        p7_fixed_outline.rst
P7e     ECO, stopped     n/a        n/a        n/a       n/a         694    n/a          p7_fixed_outline.rst
P7e     ECO, GDS         n/a        n/a        n/a       n/a         0      n/a          p8_flow_rc.rst
P8      sign-off         +69.5      0          +5.3      0           0      6,042        p8_flow_rc.rst
P8e     ECO, stopped     n/a        n/a        n/a       n/a         393    n/a          p8_flow_rc.rst
P8e2    ECO, sign-off    pass       0          pass      n/a         4      n/a          p8e_closure_work.rst
P8e3    ECO, stopped     n/a        n/a        n/a       n/a         n/a    n/a          p8e_closure_work.rst
P9      sign-off, PASS   +53.1      0          +7.1      0           0      5,629        p9_release.rst
P10     sign-off, PASS   +53.1      0          +7.1      0           0      5,629        p10_release.rst
P11     ECO, sign-off    pass       0          pass      n/a         42     n/a          p11_tlb_flush.rst
P12     sign-off, PASS   +53.1      0          +7.1      0           0      5,629        p12_release_build.rst
P14     1.1, PASS        +27.7      0          +6.5      0           0      5,634        p14_release_1_1.rst
P15     1.0, 1.1, PASS   +53.1      0          +7.1      0           0      5,629        p15_lock_rebuild.rst
P16     grade, tree      +21.3      0          n/a       n/a         n/a    see record   p16_grade_trial.rst
P17     grade, sign-off  +2.7       0          -16.4     0           0      6,517        p17_grade_routed.rst
P17e    grade, OPEN      +2.7       0          -15.0     n/a         0      see record   p17_grade_routed.rst
P18     grade, stopped   +47.2      0          n/a       0           n/a    see record   p18_grade_grid.rst
P19     1.3, stopped     n/a        n/a        n/a       n/a         n/a    n/a          none (stopped in the tree step)
P20     1.3, tree crash  n/a        n/a        n/a       n/a         n/a    n/a          p20_clock_tree_crash.rst
P21     1.3, FAIL        +37.4      0          +10.3     0           0      5,701        p21_release_1_3.rst
P22     1.3, PASS        +42.8      0          +7.1      0           0      5,706        p22_release_1_3.rst
P23     1.3 rebuilt      n/a        n/a        n/a       n/a         0      n/a          p24_release_1_4.rst
P24     1.4, PASS        +62.0      0          +2.1      0           0      5,703        p24_release_1_4.rst
======  ===============  =========  =========  ========  ==========  =====  ===========  ============================

P6s, P7, P7v and P8 are whole ``signoff run`` results: setup at SS and hold at FF on extracted
parasitics, and the DRC count of the sign-off deck (on 69 of 345 windows). Runs up to P6 give
the flow's own figures and the router's markers. P8 failed sign-off only on 10 pins over the
slew limit, which the ECO round repairs. Its ECO round (P8e) stopped in detailed routing with
DRT-1231. The second P7e row is the ECO round run again to its
end, with the router's markers.

P8e2 is the ECO round on P8 with the reworked script. It repaired the slew and routed to 0
router markers, and its partial sign-off found 4 corner-spacing errors (the DRC column) and
was stopped before drc ran. P8e3 tried two ways to leave the nets beside the change routable
and was stopped because the router's first pass slowed to over 30 minutes. P9 was a clean
``make signoff`` that gave ``SIGNOFF PASS``, with 0 sign-off DRC errors. The make command itself
failed at its last step, the views' timing read-back, which missed sign-off by up to 2 ps on
two of eight figures. P10 is the release build. It repeated P9's databases byte for byte with
the reworked views step and own checks, gave ``SIGNOFF PASS`` with the run given
``--release``, and the make command ended without error.

P11 is the TLB_FLUSH change of release 1.1 on P10's database, 63 cells added. Its sign-off
passed equivalence against the patched RTL, the frozen checks and timing, and failed routing
with 42 errors beside the new wires (the DRC column) and LVS with 3 shorts, because the ECO
route could not yet route the held neighbours again. P12 is the release build from a fresh
clone. Its release 1.0 part repeated P10's databases byte for byte and gave ``SIGNOFF PASS``
with ``--release``, and its release 1.1 part was stopped in the change's route.

P14 is release 1.1, one ``make signoff`` in a fresh clone of commit 552ea43: the TLB_FLUSH
change routed by the new ECO route in four rounds with no new marker, and SIGNOFF PASS with
``--release`` for both releases. P13, the trial of that route, lost its logs with the previous machine.

The stage margins of the specification are +117.6 ps after placement, +58.8 ps after clock
tree synthesis and zero or better when routed and extracted.

P15 rebuilt releases 1.0 and 1.1 under the corrected size limit of 48,000 planned cells, with
``SIGNOFF PASS`` for both with ``--release`` and databases equal to P10's and P14's (its
figures are release 1.0's). P16 is the 950 MHz grade's trial at 1,050 ps: release 1.1's RTL
synthesized for delay and placed and clocked on release 1.0's floorplan, with the worst path
of each class before any fix. Its WNS is that of the tree stage without gate clones.

P17 is the grade's first routed run, with its RTL patch and gate clones on release 1.0's
power grid. Every stage margin was met, and sign-off failed on hold at FF, one clock slew
and IR (2.69% against the grade's 2.3%), with 25 checks passed. P17e is P17's ECO round run
again with its new hold step, which left 4 hold misses of 12, and sign-off gave
``SIGNOFF OPEN`` with every miss on the pending list.
P18 is the grade with its own power grid. It was stopped in detailed routing when the
session ended, and its WNS is that of the tree stage, 5.3 ps under the bar.

P19 was a trial of release 1.3 in a copy of the working tree, stopped in the tree step to
free its threads for the release build. P20, the release build of release 1.3, stopped in
the tree step's repair after the scan restitch, because buffers removed with odb calls
stayed in the resizer's list of drivers. P21 is the release build with the removal through
the resizer: routed with 0 violations, and sign-off failed one check, a clock slew of
61.3 ps at TT on 6 pins, with the tree stage's setup 8.6 ps under its margin. P22 is
the release build with setup and hold repaired in two passes after the tree and the clock
pin slew held at TT in the ECO rounds, which split three leaf nets of the reload entries'
trees. It gave ``SIGNOFF PASS`` with every own check passing, and ``SIGNOFF PASS`` with
``--release``.

P23 is release 1.3's flow rebuilt to the GDS, read whole by the own check of metal width
and short-edge spacing: 1,900 pads over M5.W.2, 1,900 over M7.W.2 and 398 gaps under
M3.S.2, none of which sign-off's DRC showed. P24 is release 1.4, the build with the macro
stacks 4 cuts wide and the rail stacks' M3 pads 38 nm tall: ``SIGNOFF PASS`` and every own
check passing, the new one with no place.
