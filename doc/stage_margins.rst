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

Run P8
======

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
     - +150.1
     - ``u_queue.head[0]`` to ``u_translation.matched[1]`` (D)
     - stage-margin script
   * - After clock tree synthesis
     - +58.8
     - +61.8
     - ``lsu_req_addr[40]`` (input) to ``u_translation.fault`` (D)
     - stage-margin script
   * - Routed, extracted
     - 0
     - +69.5
     - ``u_pipeline.gather_addr[22]`` to the clock gate of
       ``u_gather_queue.entry[6]`` (enable)
     - sign-off
   * - Routed, extracted
     - 0
     - +66.5
     - ``rst_n`` (input) to the clock gate of ``u_l2_port.u_write_gate``
       (enable)
     - stage-margin script

All figures are in ps. Run P8 meets every margin, and the total negative slack
is 0 at every stage. The clock-tree stage is the tightest, 3.0 ps above its
margin.

The stage-margin script is ``scripts/stage_margins.py`` (``make check-margins``). It
times the database that the flow saved after each stage (``3_place.odb``,
``4_cts.odb`` and ``6_final.odb``) with the SDC that the flow wrote beside it.
After placement the clocks are ideal. After the clock tree they are propagated,
and the wires of both stages are estimated from the block's fitted layer RC,
the same estimate that the flow repairs against (see the layer RC and
correlation report). The routed database is timed on the flow's own OpenRCX
extraction. Its lines on run P8:

.. code-block:: text

   stage_margins: slow corner, period 1176 ps
   stage               database      parasitics     WNS ps     TNS ps   bar ps  result
   placed              3_place.odb   placement       150.1        0.0    117.6  met
   clock tree          4_cts.odb     placement        61.8        0.0     58.8  met
   routed, extracted   6_final.odb   spef             66.5        0.0      0.0  met
   stage_margins: PASS

The routed margin is judged by sign-off, which extracts the layout afresh and
reads the constraints itself. Its line on run P8:

.. code-block:: text

   setup/func/SS pass 0.069528 ns (at least 0), u_pipeline.gather_addr[22]$_DFFE_PP_/QN to u_gather_queue.entry[6].u_gate.u_icg/ENA

The script's worst routed path, from ``rst_n``, is sign-off's second worst at
+71.5 ps. Sign-off's worst path reads +69.0 ps on the flow's extraction and SDC
(in the correlation check's extracted timing). The two differ by up to 5 ps on
these paths, and both agree that the routed margin is met.

The flow's own sessions read nearly the same figures: +151.0 ps after detailed
placement, +61.8 ps after the clock tree and its repair, and +62.2 ps after
global routing and its repair (the record of run P8, Stages).

The worst paths
===============

After placement, the worst path is the translation buffer's page compare. It
starts at the request queue's head pointer and ends at a bit of the registered
match. It takes 967.5 ps of the
1,117.6 ps available, with ideal clocks.

After the clock tree, the worst path starts at the port: ``lsu_req_addr``
arrives 470 ps after the registers' mean clock and goes through the page compare
to the fault flag of the translation buffer. A hold buffer (``HB2xp67``, 77 ps)
sits at the start of this path, since the input's minimum delay is 0.

Routed, the worst path ends at a clock gate enable of the gathering queue. A
clock gate takes its clock from high in the tree, ahead of the registers
(specification, Clocks, reset and test). On this path the gate's clock arrives
at 187.6 ps and the launching register's at 392.2 ps, so the enable has about
205 ps less than a path between two registers.

Not covered
===========

The stage margins are setup figures at the slow corner alone. Hold after the
tree and routed hold at the fast corner are in the run records and in sign-off.
Paths through the macros rest on a typical-only timing model and are estimates.
