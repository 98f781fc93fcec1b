===============================
Zumbrota-L1D stage-margin table
===============================

The block is built in stages, and the estimates of each stage are less certain
than those of the next. The specification therefore asks for setup slack in hand
before routing: at least 10% of the period after placement, 5% after clock tree
synthesis, and zero or better when routed and timed with extracted
parasitics. At 850 MHz the period is 1,176 ps, so the margins are
0.10 x 1,176 = +117.6 ps, 0.05 x 1,176 = +58.8 ps and 0 ps.

The figures are setup slack at the SS corner (0.63 V, 100 C) in the functional
mode, with 5% OCV, 10% on the typical-only macros, 35 ps of setup uncertainty
and the port budgets of the specification.

Run P10
=======

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 50 18

   * - Stage
     - Margin
     - WNS
     - Worst path
     - Source
   * - After placement
     - +117.6
     - +134.0
     - ``l2_ret_valid`` (input) to ``u_pipeline.lsu_req_ready`` (D)
     - stage-margin script
   * - After clock tree synthesis
     - +58.8
     - +64.2
     - ``u_pipeline.gather_addr[22]`` to the clock gate of
       ``u_gather_queue.entry[3]`` (enable)
     - stage-margin script
   * - Routed, extracted
     - 0
     - +53.1
     - ``u_queue.tc_addr[36]`` to the clock gate of ``u_reload.entry[0]``
       (enable)
     - stage-margin script and sign-off

All figures are in ps. Run P10 meets every margin, and the total negative slack
is 0 at every stage. The clock-tree stage is the tightest, 5.4 ps above its
margin.

The stage-margin script is ``scripts/stage_margins.py`` (``make check-margins``). It
times the database that the flow saved after each stage: ``3_place.odb``,
``4_cts.odb`` and the routed ``6_final.odb`` that the ECO round hands to
sign-off. After placement the clocks are ideal. After the clock tree they are
propagated, and the wires of both stages are estimated from the block's fitted
layer RC, the same estimate that the flow repairs against (see the layer RC and
correlation report). These two stages are timed with the SDC that the flow
wrote beside the database, so they read what the flow read.

The routed database is timed as sign-off times it. OpenRCX extracts it afresh
with the kit's rules and via resistance, and the committed SDC is read in the
functional mode after the parasitics, so that the port budgets count from the
register nearest the routed block's mean clock arrival, as in sign-off. The
script's lines on run P10:

.. code-block:: text

   stage_margins: slow corner, period 1176 ps
   stage               database      parasitics     WNS ps     TNS ps   bar ps  result
   placed              3_place.odb   placement       134.0        0.0    117.6  met
   clock tree          4_cts.odb     placement        64.2        0.0     58.8  met
   routed, extracted   6_final.odb   spef             53.1        0.0      0.0  met
   stage_margins: PASS

Sign-off's line for the same path reads

.. code-block:: text

   setup/func/SS pass 0.05313 ns (at least 0), u_queue.tc_addr[36]$_DFF_P_/QN to u_reload.entry[0].u_gate.u_icg/ENA

Before run P10 the script timed the routed database on the flow's own
extraction with the SDC that the flow wrote after the clock tree. That SDC
names ``u_queue.tc_addr[27]``, whose clock arrives 8.8 ps after the register
that sign-off picks, so every input ended 8.8 ps later. On run P9 the script
then read +45.5 ps on a path from ``lsu_req_addr[22]``, which sign-off put at
+54.2 ps.

The flow's own sessions read nearly the same figures: +134.0 ps after detailed
placement, +64.2 ps after the clock tree and its repair, and +59.9 ps after
global routing and its repair (the record of run P9, Stages, which run P10
repeats).

The worst paths
===============

After placement, the worst path starts at the L2 return port. ``l2_ret_valid``
arrives 590 ps after the clock, and the logic that decides
``lsu_req_ready`` from it takes 386.3 ps of the 520.3 ps left before the
register's setup, with ideal clocks. On run P8 the worst path at this stage was
the translation buffer's page compare, at +150.1 ps.

After the clock tree, the worst path ends at a clock gate enable of the
gathering queue. A clock gate takes its clock from high in the tree, ahead of
the registers (specification, Clocks, reset and test). On this path the gate's
clock arrives at 218.3 ps and the launching register's at 392.3 ps, so the
enable has about 174 ps less than a path between two registers.

Routed, the worst path is of the same kind and ends at the clock gate of a
reload entry. The gate's clock arrives at 219.6 ps and the launching
register's at 403.3 ps. The path starts at a bit of the request's address in
its TC register.

Release 1.3
===========

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 8 46

   * - Stage
     - Margin
     - P21
     - P22
     - Worst path in P22
   * - After placement
     - +117.6
     - +150.6
     - +150.6
     - ``l2_ret_id[0]`` (input) to ``u_reload.complete`` (D)
   * - After clock tree synthesis
     - +58.8
     - +50.2
     - +60.8
     - ``u_pipeline.gather_addr[20]`` to the clock gate of
       ``u_gather_queue.entry[3]`` (enable)
   * - Routed, extracted
     - 0
     - +37.4
     - +42.8
     - ``lsu_req_addr[55]`` (input) to ``u_translation.matched[16]`` (D)

All figures are in ps, from the stage-margin script. Release 1.3 has the same
placement in both runs. P21 missed the tree-stage margin because its one pass of
setup repair stopped at +49.2 ps on the gathering queue's gate enables and hold
repair then put delay cells on shared input nets. In P22 setup repair after the
tree aims at +70 ps and setup and hold repair run twice in turn (specification,
Timing budgets), which leaves 2 ps above the margin.

Not covered
===========

The stage margins are setup figures at the slow corner alone. Hold after the
tree and routed hold at the fast corner are in the run records and in sign-off.
Paths through the macros rest on a typical-only timing model and are estimates.

The 950 MHz grade
=================

The grade runs at 1,050 ps, so its margins are 0.10 x 1,050 = +105.0 ps after
placement, 0.05 x 1,050 = +52.5 ps after the clock tree, and 0 ps routed. The
script takes the period as ``--period-ps 1050`` and, with ``--classes``, also
reports the worst path of each path class (inputs to registers and to macros,
clock gate enables, macros to registers, registers to macros and to outputs,
and registers to registers).

.. list-table::
   :header-rows: 1
   :widths: 16 8 10 10 56

   * - Stage
     - Margin
     - P16 trial
     - P17
     - Worst path in P17
   * - After placement
     - +105.0
     - +58.6
     - +120.4
     - ``l2_ret_id[0]`` (input) to ``u_reload.complete`` (D)
   * - After clock tree synthesis
     - +52.5
     - +21.3
     - +53.5
     - ``lsu_req_addr[51]`` (input) to ``u_translation.matched[5]`` (D)
   * - Routed, extracted
     - 0
     - not routed
     - +2.7
     - sign-off's SS figure, which the script repeats

All figures are in ps. The trial, P16, had release 1.1's RTL and no gate clones. Its
placement miss was the L2 return's beat id, which took 340 ps into the reload's
completion register against 276 ps of budget. The grade's RTL patch makes each
next state from registers and lets the late input select last, which moved the
same path to +120.4 ps in P17. After the tree the limit is the translation
buffer's page compare, an input that is compared as it arrives, so the patch
cannot help it. In P17 it also carried a hold delay cell that hold repair put on
the input. Run P17 is not signed off (hold at FF and one clock slew miss), so these
margins are not yet the grade's release figures.
