==========================================================
P8e2 and P8e3: slew at its cause, an ECO round, hold cells
==========================================================

Run P8 failed sign-off only on slew, and carried 7,445 hold cells. This record covers the
work on P8's databases that set up the next full run (P9): why the two nets broke the slew
limit and the fix in the flow's repair, the ECO round rebuilt to change only what fails,
and where the hold cells came from, with the second scan stitch that removes most of them.

Slew, found at its cause on P8
==============================

P8's sign-off failed on 10 pins of two nets, each driven by the QN of an SDFHx1 scan flop
of ``u_l2_port.beat_data``. We timed both nets on P8's routed database three ways in one
session: on the placement estimate, on a global route of the final placement with the
flow's layers and adjustments, and on sign-off's own SS extraction::

   Net _02659_ (u_l2_port.beat_data[37]/QN, 4 loads up to 101 um north)
                          wire cap   driver slew   worst pin (place7778/A)
   placement estimate     18.25 fF   277.4 ps
   global-route estimate  20.50 fF   301.6 ps      308.5 ps
   extracted (sign-off)   25.16 fF   364.6 ps      380.2 ps

   Net _02672_ (u_l2_port.beat_data[24]/QN)
   global-route estimate  19.50 fF                 290.8 ps (place7783/A)
   extracted (sign-off)   24.04 fF                 358.4 ps

The router took the layers that global routing chose: the guides of ``_02659_`` hold one
long M7 run, and the routed net has 72 um on M7 and 18 um on M5 of its 105 um, with no
detour. The difference is the capacitance of that run. It lies over the west band among
other long M7 wires and extracts at about 0.24 fF/um, where the fitted M7 value is a mean
of 0.183 fF/um. Repair never saw the nets, because both estimates stayed under the kit's
320 ps and the flow repaired slew with no margin (P8 predates ``SLEW_MARGIN``). Timing did
not ask for a stronger driver either: the worst path through ``place7778`` had +468 ps of
setup on sign-off's extraction.

Over the whole of P8 the extracted slew ran above the global-route estimate on nearly every
pin. On the 509 pins with more than 200 ps extracted, the ratio of the two was 1.09 at the
median, 1.30 at the 95th percentile and 1.41 at worst (``place6507/A``, 204.6 ps estimated,
283.3 ps extracted); 29 pins extracted above 288 ps and 10 above 320 ps. The worst cases are
long nets on M5 to M7 and the scan-enable tree.

The fix is in the flow's repair, not in the ECO round. ``SLEW_MARGIN`` is now 30, so
repair before routing aims at 224 ps, which covers the worst ratio seen (224 x 1.41 = 316 ps),
and ``CAP_MARGIN`` is 20 for the same wire-capacitance error on loads. We checked it at
global route on P8's tree database, with only the margins changed::

   [INFO RSZ-0034] Found 16 slew violations.
   [INFO RSZ-0039] Resized 2 instances.
   [INFO RSZ-0038] Inserted 33 buffers in 14 nets.
   worst slack max 62.19
   worst slack min 15.01

P8's own global route had read +62.2 ps and +15.0 ps. On the new global route no pin is
above 224 ps. The two nets after it::

   Net _02659_ (u_l2_port.beat_data[37]/QN): 1.29 fF of wire, driver slew 59.2 ps
     loads _53403_/A, load_slew15693/A (BUFx4f), u_l2_port.beat_data[21]/SI
   Net _02672_ (u_l2_port.beat_data[24]/QN): 0.45 fF of wire, driver slew 30.9 ps
     loads hold15713/A, hold15906/A (HB2xp67)

The ECO round, made an ECO (P8e2)
=================================

The round as it stood after P8 routed again the nets of every cell within 2 um of a
change, repaired hold to the flow's 15 ps margin and ran the detailed router over the
whole die, which routes every net again: 33 minutes a pass on P8e, which then stopped with
DRT-1231 on a pin that it had not touched. It now works in four steps:

#. It extracts the routed database (OpenRCX, the kit's rules and via resistance) and times
   it as sign-off does, with the parasitics read before the SDC so that the port budgets
   take their reference register from extracted clock arrivals. If setup and hold slack are
   0 or better and no pin breaks the slew or load limit, it writes a note and the make
   target copies the base run's results unchanged.
#. Otherwise it repairs only what fails, to the limits themselves: ``repair_design`` with no
   margin for slew and load, ``repair_timing -setup`` or ``-hold`` with no margin for a
   negative slack. Unchanged cells stay locked while the new ones are legalized.
#. The nets of new or resized cells lose their wiring and are routed globally.
#. Every other routed net is held as special wiring of its own shapes, with its own wiring
   detached, so that the detailed router routes only the changed nets and keeps the rest as
   fixed. Stored access points are cleared first, since the router crashed when it wrote
   access points back over them, and each held net gets its wiring back afterwards.

The rework needed three tries. In the first, the router cleared the wiring of every held
net (the DEF after routing had 13 MB where it had 45 MB); the wiring is now detached from
the net while the router runs. In the second, it crashed after routing in
``dbITerm::setAccessPoint`` while writing access points back over those from the flow's
own pin access. With ``-no_pin_access`` instead, its first pass ran 7.6 minutes for 10% of
the die, so the stored points are cleared and the router finds them again in 3.5 minutes.
The third crashed in OpenSTA's fanout count, which has no limit to check here, and fanout
is no longer counted.

We ran the round on P8's routed database with ``make eco FLOW_CORES=4``, in the clone
that built P8 (flow of commit ace89df)::

   ECO: setup WNS 68.7 ps, hold WNS 8.3 ps, 10 slew and 0 capacitance violations
   [INFO RSZ-0034] Found 5 slew violations.
   [INFO RSZ-0039] Resized 1 instances.
   [INFO RSZ-0038] Inserted 7 buffers in 5 nets.
   ECO: 8 new or resized cells, 16 nets to route
   ECO: 42743 routed nets held as fixed wiring
   [INFO DRT-0199]   Number of violations = 63.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

The hold figure of 8.3 ps came from the order used then, with the SDC read before the
parasitics. Read in the order above, the same database gives +69.53 ps of setup and
+5.61 ps of hold, against sign-off's +69.53 ps and +5.32 ps.

==========================  ==========================  =====================
Figure                      P8e (old round)             P8e2
==========================  ==========================  =====================
cells changed               194 (137 hold cells)        8
nets routed again           378                         16
detailed routing            33 min a pass, stopped in   3 passes, 0 markers
                            the third (DRT-1231)
whole round                 stopped after 75 min        17 min (4 threads)
==========================  ==========================  =====================

The round took 25 seconds to extract, 10.7 minutes in ``flow/eco.tcl`` (3.5 of them in
pin access and 5.3 in detailed routing) and 6.3 minutes for ORFS's final report and GDS.

We then ran sign-off on P8e2's database (``signoff run ... -D results=<P8e2>``). It was
stopped after 17 minutes, when the folder it read was needed for the next attempt, so drc,
ir, power, clocks, gatesim and mutants did not run. Of the checks that did::

   PASS  lvs          7 of 7 items passed
   FAIL  electrical   13 of 15 items passed
           fail pending/slew/func/SS: nothing fails under the pending row l1d:electrical:slew/func/SS: remove the row
           fail pending/slew/shift/SS: nothing fails under the pending row l1d:electrical:slew/shift/SS: remove the row
   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  routing      5 of 6 items passed
           fail rules/Corner_Spacing/M3: 4 in .../routing/violations.txt: _02659_ and net11523 at 29.259 38.819 um, ...

So the slew repair worked, and the two pending rows were removed. The four corner-spacing
errors lie between new wires of changed nets and held wires beside them, in the dense band
west of the tag column: the router does not check corner spacing against special wiring.
Two ways round it were tried on P8 and stopped, because neither fits in an ECO round:

- Nets with a shape within 1 um of a changed net's guides, and then of a cell on a changed
  net, were left routable (5,451 and 2,879 nets). The router then routes them again in its
  first pass, which reached 50% in 18 minutes at 4 threads (P8e3).
- Every other net kept its wiring as a normal net with its guides removed. The router's
  first pass showed no progress in 6 minutes, which means it routes those nets too.

The round therefore holds every other net, as in P8e2, and the gap stays open: a round that
has to route new wires may leave corner-spacing errors beside them, which sign-off's routing
check finds. It has not been run through sign-off to a pass on a real database.

Hold cells by cause
===================

``scripts/hold_cells.py`` traces every hold cell (an instance named ``hold*``) forward
through further hold cells to the pins that it delays, and back to its driver, and takes
the launch and capture of the worst early path into each delayed pin at FF. The group of a
register is the nearest clock gate above its clock pin, or the root. On P8's routed
database::

   hold_cells: .../6_final.odb, 7445 hold cells (7443 HB2xp67_ASAP7_75t_L, 2 BUFx2_ASAP7_75t_L)

=================  ==========  ======
Class              Hold cells  Share
=================  ==========  ======
scan-in hop        6,253       84.0%
functional D       810         10.9%
mixed              246         3.3%
other              125         1.7%
macro input        11          0.1%
output port        0
clock-gate enable  0
=================  ==========  ======

By launch and capture, 4,808 cells (64.6%) sat on paths between registers below two
different clock gates, 869 on paths from input ports, 663 within one gate group but on
another leaf, and 28 within one leaf. Of the 810 on functional D pins, 772 delay paths from
input ports (minimum delay 0) into the gathering-queue and L2-port registers, whose gates
put them later than the registers' mean. The plan had expected delay on about 430 macro
inputs; 16 macro pins needed it, since the macros' clocks are balanced to the registers.

The scan stitch after placement orders each chain by location, so most hops join flops
below different clock gates. Such a hop shares only the top of the tree, and its hold check
carries the early and late derates of both branches (about 0.1 x 300 ps at FF) on top of
the skew between the groups. ``flow/scan_restitch.tcl`` therefore stitches the chains again
after the tree: one walk through the built tree, the flops of a leaf net together, the
latest branch first within 5 ps and then the nearest, cut into the same eight chains. We
judged it at the tree stage on P8's placement, at 4 threads, against the same stage with
P8's scripts (whose database matched P8's to the checksum)::

   Scan: 6971 flops restitched in 8 chains of 871, 871, 872, 871, 871, 872, 871, 872, 0 buffers removed
   Scan: hops 6380 within a leaf, 537 within a gate group, 46 across groups, 29 into a clock later by over 5.0 ps

==========================================  ==========================  ==========================
Tree stage on P8's placement                P8's scripts                with the second stitch
==========================================  ==========================  ==========================
hold endpoints failing before repair        6,453 (WNS -56.9 ps)        1,657 (WNS -54.3 ps)
hold cells after repair                     7,256                       1,483
of them on scan-in hops                     6,091                       370
cells                                       41,355                      35,597
setup WNS after repair                      +61.84 ps                   +61.89 ps
hold WNS after repair, FF                   +12.73 ps                   +14.23 ps
skew at SS / FF (``clock_skew.py``)         51.9 / 40.2 ps              51.9 / 40.2 ps
scan shift simulation                       pass, 8 chains              pass, 8 chains
flop-to-flop scan wire                      27.1 mm                     29.9 mm
tree stage time                             26.9 min                    15.6 min
==========================================  ==========================  ==========================

The second stitch went into the next full run. The roughly 800 hold cells on paths from
input ports are untouched by it and are the largest class left.
