=====================================================
P8: the flow on its own layer RC, from a clean clone
=====================================================

The frozen RTL (commit a763ee8) with the flow of commit 1381c38, built by ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone with an empty build folder and an empty HOME. The
flow took 165 minutes on 8 threads to GDS, 111 of them in detailed routing, and the whole
command 191 minutes. It stopped after ``signoff run``, which failed, so the own checks and
the views were then run by ``make checks`` and ``make views`` in the same clone.

The run took the two fixes that P7 called for:

- Every estimate before extraction comes from ``flow/parasitics.tcl``: the layer RC fitted to
  P7's extraction, with clock wires on M5's fitted values. The generated platform's
  ``setRC.tcl`` and ``LAYER_PARASITICS_FILE`` both source it, so the flow now repairs against
  the same figures as the stage-margin script.
- The macro clock sizing after the tree may add a BUFx4 in front of a macro that stays more
  than 20 ps early.

Why M5 for clock wires
======================

On P7's final placement the flow's old estimate (the fit's mean clock wire, 45 ohm/um) put
the clock of way 2's data macros at 397 ps, and extraction at 319 ps. Tracing that path
showed where: a 160 um trunk net read 54 ps of wire delay against 20 ps extracted, and an
83 um net 19 ps against 9 ps. The fit's mean comes from the short leaf nets on M2 and M3,
but the router puts the long trunk nets on M5 to M7. With M5's values the same estimate
read 341 ps, and on the 200 worst setup endpoints the estimate agreed with extraction within
0.85% on average and 4.54% at worst (2.12% and 6.02% before).

Stages
======

=================================  ==========  =========  =================================
Stage                              Setup WNS   Hold WNS   Notes
=================================  ==========  =========  =================================
Detailed placement (flow session)  +151.0 ps   n/a        ideal clocks (P7: +139.9)
After the tree and repair          +61.8 ps    +12.7 ps   P7: +62.8 and -8.6 ps
After global route and repair      +62.2 ps    +15.0 ps   0 overflow
Sign-off (``signoff run``)         +69.5 ps    +5.3 ps    SS setup, FF hold, extracted
=================================  ==========  =========  =================================

The flow's figures now agree with the project's own stage-margin script, which reads the
same databases with the same estimate:

.. code-block:: text

   stage               database      parasitics     WNS ps     TNS ps   bar ps  result
   placed              3_place.odb   placement       150.1        0.0    117.6  met
   clock tree          4_cts.odb     placement        61.8        0.0     58.8  met
   routed, extracted   6_final.odb   spef             66.5        0.0      0.0  met

The worst setup path at SS runs from ``u_pipeline.gather_addr[22]`` to the clock gate of
gathering-queue entry 6, as in P7: 1.2012 ns of arrival against 1.2707 ns required. The worst
hold at FF is ``lsu_req_op[1]`` to ``u_queue.entry[3].op_q[1]`` (+5.3 ps).

Clock
=====

Balancing added 59 buffers after the tree and left the group means within 30.7 ps. The
macro sizing found every macro within 14 ps of the registers' mean and added no buffer.
After routing the own skew script read:

.. code-block:: text

   corner   registers macro pins   min ps  mean ps   max ps  skew ps  result
   slow          6971         16    350.2    380.6    407.9     57.7  met
   fast          6971         16    213.9    238.6    263.6     49.8  met

Every macro clock pin is now within 12 ps of the registers' mean at SS (P7: the data macros
of ways 2 and 3 were 51 to 56 ps early), so the spread is the registers' own.

Routing
=======

Global routing used 27% of M2, 49% of M3, 17% of M4, 31% of M5, 8% of M6 and 5% of M7 with
no overflow. Detailed routing went from 10,096 markers after its first pass to 1,213, 662, 5
and 0. The final netlist has 41,542 standard cells beside the 12 macros, 7,445 of them hold
buffers (P7: 42,413 and 8,636), all LVT, at 59.4% utilization.

Sign-off
========

``signoff run signoff/l1d.toml -j 8 --record`` gave ``SIGNOFF FAIL``, 26 checks passed and
one failed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 10 pins over; worst place7778/A 0.3802 ns (at most 0.32), _41245_/A 0.3696 ns (at most 0.32)
           fail slew/shift/SS: 10 pins over; worst place7778/A 0.3802 ns (at most 0.32), _41245_/A 0.3696 ns (at most 0.32)

The ten pins sit on two nets, each driven by a scan flip-flop (SDFHx1) of
``u_l2_port.beat_data`` over about 100 um of wire to five pins. The driver's own output
slew is already 365 ps, so the weak driver is the cause. Global-route estimates had put both
nets under the kit's 320 ps, and repair worked to the limit with no margin. Swapping the two
drivers to SLVT, which keeps the layout, was tried in STA and left 333 ps, so it was not
used. The flow's slew and load repair now aim 10% inside the limits (``SLEW_MARGIN`` and
``CAP_MARGIN``), and the ECO round repairs slew on extracted parasitics.

Everything else passed: setup +69.5 ps at SS, hold +5.3 ps at FF, DRC (no class beyond a
stock block's), LVS, routing, IR drop 2.41% on VDD and 1.88% on VSS at the tag macro of way
3, and 88.6 mW on the workload at TT. The lock check had nothing to compare in the clone,
since it has no locked limits beside it.

P8e: the ECO round on P8, stopped
=================================

``make eco`` on P8's database, with the ECO round of commit b725db9, first found every macro
within 11 ps of the registers' mean on extracted parasitics and added no clock buffer. Slew
repair found 9 nets over the limit less its 10% margin, inserted 16 buffers on them and
resized 2 cells, and hold repair added 137 buffers (the flow's own view, with its 15 ps
margin): 194 new or resized cells and 378 nets to route again. Detailed routing went from
960 markers after its first pass to 393 after its second, and 6 minutes into the third
(83 minutes after the round began) it stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_gather_queue.entry\[2\].data_q\[54\]$_DFFE_PP_/D does not have access point

That pin's net was not among the 378. The router computes access points again for the cells
around the change, and a pin boxed in by the old wires of its neighbours can be left with
none. The ECO round now also routes again the signal nets of every cell within 2 um and one
row of a changed cell. On P7's database that step added 4,632 nets to the 323 of the changed
cells (the round up to global routing was run to check it). The round has not yet been run
through detailed routing with it, so P8e is unchecked and the slew rows stay pending.

Own checks on this database
===========================

=======================  ==========================================================  ======
Check                    Figure                                                      Result
=======================  ==========================================================  ======
``vt_mix``               0% SLVT, 41,542 LVT cells                                   pass
``outline``              die 1.500, core 1.515, 53.7% at the start, 56.1% placed     pass
``scan_shift_sim``       8 chains of 871 or 872, every bit right over 1,745 cycles   pass
``four_state_reset``     no control output unknown after 187 cycles (RTL)            pass
``rc_correlation``       1.82% mean, 6.27% worst (fresh fit to this run)             pass
``rc_correlation``       1.04% mean, 5.03% worst (``flow/parasitics.tcl``)           pass
``clock_skew``           57.7 ps at SS, 49.8 ps at FF                                pass
``stage_margins``        placed +150.1, tree +61.8, routed +66.5 ps                  pass
=======================  ==========================================================  ======

P7e: the ECO round on P7, completed
===================================

The ECO round on P7's database, stopped in the previous attempt, was run again on 4 threads
beside this run. It sized and added the macro clock buffers, added 62 hold buffers and
resized one cell (163 cells, 321 nets routed again). Detailed routing took 162 minutes and
went from 855 markers after its first pass to 367, 364, 81 and 0. The ORFS run then stopped
after the database was written, because ``flow/eco.tcl`` was edited while it ran and the
tool read the changed file's tail; the final report and GDS steps were run by hand on the
written database. The ECO target did not copy the SDC to ``6_final.sdc``, which the own
checks read, and now does. On P7e's extracted parasitics the own skew script read:

.. code-block:: text

   corner   registers macro pins   min ps  mean ps   max ps  skew ps  result
   slow          6971         16    338.1    370.6    398.5     60.4  met
   fast          6971         16    211.9    233.1    256.3     44.5  met

So the ECO round alone took P7's skew from 83.8 to 60.4 ps at SS, with every data macro
within 10 ps of the registers' mean. P7e was not signed off. P7's clock-tree stage margin
miss is not changed by an ECO round.
