=====================================================
P7: the fixed outline, from a clean flow to GDS
=====================================================

The frozen RTL (commit a763ee8) with the flow of commit fdcdcfe, built from an empty folder to
GDS on 8 threads in 137 minutes, 116 of them in detailed routing. Its clock-tree stage ran
with the macro clock sizing of commit b292dfb, which gives the same result as fdcdcfe's. The run took the fixes that
the first whole sign-off of P6 called for, and the outline fixed at RTL freeze:

- die 146.880 x 220.320 um, exactly 1.5:1, core 142.560 x 216.000 um (53.7% at the start);
- the grid's via stacks at a 0.114 um cut pitch (P6: 3,595 V6 and V8 spacing markers);
- a buffer at each ``scan_out`` pin (P6: ``port_buffers`` failed);
- the balancing buffer of each macro clock pin sized to the registers' mean after the tree;
- global routing with 0.5, 0.4 and 0.2 of M2, M3 and M4 held back, and 0.15 above.

Three attempts stopped in global routing before this one, and are not separate runs: a cell
change from a hook on global-route parasitics stops the next ``repair_design`` with EST-0104,
so the macro clock sizing left that stage.

Stages
======

=================================  ==========  =========  =================================
Stage                              Setup WNS   Hold WNS   Notes
=================================  ==========  =========  =================================
Detailed placement (flow session)  +139.9 ps   n/a        ideal clocks, kit's layer RC
After the tree and repair          +62.8 ps    -8.6 ps    hold repair stopped (RSZ-0064)
After global route and repair      +54.1 ps    +7.9 ps    0 overflow
Routed, ORFS final report          +54.0 ps    -5.6 ps    one SPEF for both corners
Sign-off (``signoff run``)         +54.0 ps    +4.5 ps    FF hold, SS setup, extracted
=================================  ==========  =========  =================================

The project's own stage-margin script reads the same databases with the layer RC fitted to
this run's extraction (``flow/layer_rc.tcl``), which is more pessimistic than the kit's
values that the flow used:

.. code-block:: text

   stage               database      parasitics     WNS ps     TNS ps   bar ps  result
   placed              3_place.odb   placement       118.7        0.0    117.6  met
   clock tree          4_cts.odb     placement        42.5        0.0     58.8  missed
   routed, extracted   6_final.odb   spef             54.0        0.0      0.0  met

With the fit from P6 instead the script read +105.7 and +32.8 ps for the first two stages.
So the routed margin is met, the placement margin barely, and the clock-tree margin only on
the kit's layer RC. ORFS reads the platform's ``setRC.tcl`` (or ``LAYER_PARASITICS_FILE``), not
the ``SET_RC_TCL`` that the flow had set, so the fitted RC never reached the flow's
estimates, and the repair aimed at the optimistic ones. The next run sets
``LAYER_PARASITICS_FILE`` to ``flow/layer_rc.tcl``.

Routing
=======

Global routing used 27% of M2, 50% of M3, 17% of M4, 30% of M5, 8% of M6 and 5% of M7 (P6:
22, 47, 12, 23, 8 and 3%), with no overflow. Detailed routing then went from 10,482 markers
after its first pass to 1,295, 747, 22 and 0 (P6: 12,684, 1,638, 1,091, 38 and 0). The
passes were shorter, but a CI run shared the machine during the first, so the total time
(116 minutes against 119) does not show the change.

The final netlist has 42,413 standard cells beside the 12 macros, 8,636 of them hold buffers,
all LVT, at 60% utilization.

Clock
=====

Balancing added 75 buffers and left the group means within 31.7 ps after the tree, with
every macro within 21 ps of the registers' mean on placement estimates. After routing, the
own skew script read:

.. code-block:: text

   corner   registers macro pins   min ps  mean ps   max ps  skew ps  result
   slow          6971         16    313.9    370.0    397.7     83.8  missed
   fast          6971         16    195.2    232.6    255.7     60.4  met

The registers alone spread over 59.7 ps (338.0 to 397.7 ps). The data macros of ways 2 and
3 arrive 51 to 56 ps before the registers' mean: their clock wires cross the data field, and
the placement estimate, with the kit's 51 ohm/um for clock wires, had put them within 8 ps of
the mean. Global-route parasitics had shown them about 50 ps early. The ECO round (run P7e)
adds a BUFx4 in front of each of them on extracted parasitics.

Own checks on this database
===========================

=======================  ==========================================================  ======
Check                    Figure                                                      Result
=======================  ==========================================================  ======
``vt_mix``               0% SLVT, 42,413 LVT cells                                   pass
``outline``              die 1.500, core 1.515, 53.7% at the start, 56.0% placed     pass
``scan_shift_sim``       8 chains of 871 or 872, every bit right over 1,745 cycles   pass
``four_state_reset``     no control output unknown after 187 cycles (RTL)            pass
``rc_correlation``       2.12% mean, 6.02% worst (fit to this run)                   pass
``clock_skew``           83.8 ps at SS, 60.4 ps at FF                                miss
``stage_margins``        placed +118.7, tree +42.5, routed +54.0 ps                  miss
=======================  ==========================================================  ======

Sign-off
========

``signoff run signoff/l1d.toml -j 8 --record`` took 25 minutes and gave ``SIGNOFF FAIL``
with 27 checks passed and one failed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/V8.S.1-2: 1648 of 'Min. spacing between V8 : 57.nm' at (29.67, 61.53) ...

The worst setup path at SS runs from ``u_pipeline.gather_addr[15]`` to the clock gate of
gathering-queue entry 6 (+54.0 ps); the worst hold at FF from ``u_datapath.beat_copy[102]``
to ``u_translation.valid[6]`` (+4.5 ps). IR drop was 2.41% on VDD and 1.88% on VSS, at the
tag macro of way 3, and the workload's power 88.5 mW at TT.

The V6 markers of P6 are gone. The V8 markers remain because the M8 straps are centred on
rails of their own net: at every M9 crossing the rail grid's M2-M9 stack and the upper grid's
M8-M9 array land on one spot, and their cuts stand 17 nm apart (markers such as
``29.665 61.4855 29.682 61.5775``). The cut pitch of each array alone was not the cause.
``flow/pdn_vias.tcl`` removes the 251 of 270 arrays that collide with a stack, since the
stack already joins the strap to M9 there. It runs in the ECO round.

P7v: the grid via fix on P7's database
======================================

``flow/pdn_vias.tcl`` was run on P7's final database (251 arrays removed), and ORFS's final
report and GDS steps wrote the variant ``vias`` from it. ``signoff run --only drc,grid,lvs``
then found no V8 marker on the same 69 windows, the supply nets still in one piece and LVS
clean; the only failing item was the pending V8 row itself, with nothing left under it. The
script now runs in the flow's final report step (``PRE_FINAL_REPORT_TCL``), before ORFS
writes the final database, so ``make gds`` builds this database.

The whole ``signoff run signoff/l1d.toml -j 12 --record -D results=...`` of P7v took 17
minutes and ended ``SIGNOFF PASS l1d: 28 passed``, with the same figures as P7: setup +54.0
ps at SS, hold +4.5 ps at FF, IR drop 2.41% on VDD and 1.88% on VSS, 88.5 mW. P7v was made
from P7's database by the steps above, not by a fresh ``make gds``. The project's own
skew and clock-tree margin checks read P7's clock tree, which P7v keeps, and still miss.

P7e: the ECO round, stopped
===========================

``make eco`` on P7's database first sized and added macro clock buffers on extracted
parasitics (8 BUFx4 in front of the data macros of ways 2 and 3, after which every macro was
within 10 ps of the registers' mean), then repaired one setup path and added 72 hold buffers
(the flow's own view, which times shift paths with the functional clock, read -6.9 ps of
hold). That made 163 new or resized cells and 319 nets to route again. Detailed routing
still walks the whole die, and it had 829 markers after its first pass (27 minutes on a
shared machine) and 694 at 30% of the second when it was stopped after 54 minutes, to free
the machine for the sign-off of P7v. Its skew and timing are therefore unchecked, and the
skew miss stands.
