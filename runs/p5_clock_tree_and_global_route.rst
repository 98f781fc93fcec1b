=================================================
P5: clock tree and global route of the frozen RTL
=================================================

The frozen RTL (commit a763ee8) with the flow of commit 898b442: the north data macros stand
24 nm below the north edge so that their mirrored pins lie on the M4 tracks, the placement
repair margin is 150 ps, and the repair after the clock tree and after global route uses a
60 ps setup margin and a 15 ps hold margin with the small delay cells only (HB1, HB2, BUFx2).

After detailed placement the setup WNS was +138.5 ps (ideal clocks).

Clock tree
==========

The tree builder took 51 s, and ``clock_balance.tcl`` added 78 LVT buffers to bring the late
groups (registers below each clock gate, ungated registers, each macro) together. Clock
arrivals at every register and macro clock pin then lay between 360 and 431 ps at SS (late),
a spread of 71 ps against the 80 ps skew target, measured in the flow's session. Hold repair
found 6,407 endpoints and inserted 1,372 hold buffers::

   [INFO RSZ-0046] Found 6407 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1372 hold buffers.
   worst slack max 64.22
   worst slack min 14.06
   tns max 0.00

That is a setup WNS of +64.2 ps (target +58.8 ps) and a hold WNS of +14.1 ps, with placement
parasitics, propagated clocks and both corners loaded. Note that the flow's stock report
``4_cts_final.rpt`` reads -56.75 ps, because its fresh session reads the SDC without
``clock_tree_built`` and so times the ports against an ideal clock while the registers see
about 360 ps of insertion delay (its worst path is ``l2_req_data[62]`` with the clock at
0 ps). The project's own ``stage_margins`` check has not yet run on this database, because it
needs the routed database as well.

Global route
============

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              545755        121762           22.31%             0 /  0 /  0
   M3              723669        343491           47.47%             0 /  0 /  0
   M5              679938        155584           22.88%             0 /  0 /  0
   Total          3682322        758356           20.59%             0 /  0 /  0
   global route report_worst_slack
   worst slack max 22.12

No overflow on any layer, 508,957 um of wire. The repair at global route inserted 200 more
hold buffers, and the flow's session reported setup WNS +60.5 ps and hold +14.7 ps on
global-route parasitics. The stock report after it reads +22.1 ps for the same reason as
above.

Detailed route
==============

Detailed routing started at 20:13 on 8 threads. Its first pass took about 32 minutes and
ended with 12,684 violations, mostly on M2 (end-of-line keep-out, shorts and spacing in the
dense west band). The second pass was down to 3,896 at 80% of its tiles after another 37
minutes, at 17.8 GB::

   [INFO DRT-0199]   Number of violations = 12684.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 80% with 3896 violations.

The run was stopped there, unfinished. Routing converges, but slowly, and the time goes into
M2 in the west band, where the logic stands at a much higher local density than the 55% over
the core. The next run should spread the band (lower placement density there, or cell padding
on the most-connected cells) before it reaches detailed routing.

=============================  =========  =========
Figure                         P4         P5
=============================  =========  =========
WNS after placement (ps)       +127.1     +138.5
WNS after clock tree (ps)      n/a        +64.2
Hold after clock tree (ps)     n/a        +14.1
Global route overflow          n/a        0
=============================  =========  =========
