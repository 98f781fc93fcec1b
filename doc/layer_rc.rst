==============================================
Zumbrota-L1D layer RC and correlation report
==============================================

Before extraction, every wire of the block is estimated from a resistance and a
capacitance per micron of each routing layer and a resistance per via. The kit
ships such values, fitted to other designs. We fit our own to OpenRCX extraction
of a routed run of this block, because the block's wire runs differently: a
third of it on M3, nearly a third on M5, and long buses over the macros. The
flow uses these values for placement, the clock tree and every repair before
extraction, and the project's own checks use them for the placed and clock-tree
databases. Extraction itself, in the flow's final report, in the own checks and
in sign-off, always uses the kit's extraction rules unchanged.

The values in use were fitted to run P7. They are judged here on run P10, the
release build, which used them in every stage before extraction, so the run
that the figures below come from is not the run that the values were fitted
on.

Values
======

``flow/layer_rc.tcl`` holds the fit script's output for run P7, with a first
line that names the run. ``flow/parasitics.tcl`` sources it and then sets the
clock wire (see Clock wires). Resistances are in ohm/um and capacitances in
fF/um. "Kit" is the kit's ``setRC.tcl``.

=====  ===========  ===========  ==========  ==========  ===============
Layer  R, used      R, kit       C, used     C, kit      Source
=====  ===========  ===========  ==========  ==========  ===============
M1     70.42        70.42        0           0           kit, no wire
M2     29.74        46.23        0.1749      0.1845      fit
M3     31.29        36.33        0.1573      0.1540      fit
M4     18.01        20.31        0.1720      0.1894      fit
M5     19.00        19.30        0.1799      0.1716      fit
M6     11.93        11.86        0.1492      0.1761      fit
M7     12.52        12.53        0.1835      0.1470      fit
=====  ===========  ===========  ==========  ==========  ===============

=====  ===========  ===========  ===============================
Via    R (ohm)      R, kit       Source
=====  ===========  ===========  ===============================
V1     17.37        17.2         fit
V2     17.76        17.2         fit
V3     17.68        17.2         fit
V4     12.12        11.8         fit
V5     11.80        11.8         kit, under 2% of the cuts
V6     8.20         8.2          kit, under 2% of the cuts
V7     8.20         8.2          kit, no signal via
V8     6.30         6.3          kit, no signal via
=====  ===========  ===========  ===============================

The kit gives M1 a capacitance of 1e-10 fF/um, and so do we. No signal is routed
on M1 in this block.

Placement estimates do not know the layers yet, so they use one wire for all
signal nets and one for all clock nets:

============  ===========  ===========  ==========  ==========
Wire          R, used      R, kit       C, used     C, kit
============  ===========  ===========  ==========  ==========
signal        40.58        32.32        0.1727      0.1733
clock         19.00 (M5)   51.40        0.1799      0.1445
============  ===========  ===========  ==========  ==========

The signal wire is a quarter more resistive than the kit's, although our layer
values are mostly lower. The difference is in the vias. Our nets have about one
via per micron of wire, and on run P10 the vias made up 39% of the extracted
resistance of the signal nets, which the signal wire spreads over the Steiner
length.

How the values are fitted
=========================

``scripts/rc_correlation.py`` (``make check-rc``) fits a routed database in
three steps.

#. OpenRCX extracts the database with the kit's rules and via resistance, as
   sign-off does. For every routed signal
   and clock net, the script records the extracted wire resistance and
   capacitance, the routed length on each metal layer and the number of vias on
   each cut layer.
#. Each net gives one equation: the extracted capacitance is the sum of its
   lengths times the capacitance per micron of each layer, and the extracted
   resistance likewise over lengths and vias. The script solves all nets at
   once by non-negative least squares, one fit for capacitance and one for
   resistance. A layer with less than 2% of the routed length, or a cut layer
   with less than 2% of the vias, is not fitted and keeps the kit's value. V7
   and V8 are not fitted either, since signals stop at M7.
#. For the placement wires, the same nets are estimated once more with unit
   resistance and capacitance, which gives each net's Steiner length. The
   extracted totals over the Steiner lengths, per kind of net, give the signal
   and clock wires.

On run P10's routed database the fit covered 37,042 nets with 439,948 um of
wire and 392,482 vias. The lengths show why M1, V5 and V6 keep the kit's
values:

=====  ============  =======  ============
Layer  Length (um)   Share    Vias below
=====  ============  =======  ============
M1     0             0%
M2     51,263        11.7%    106,061 (V1)
M3     150,693       34.3%    214,053 (V2)
M4     60,417        13.7%    48,793 (V3)
M5     129,583       29.5%    16,573 (V4)
M6     30,769        7.0%     5,903 (V5)
M7     17,223        3.9%     1,099 (V6)
=====  ============  =======  ============

The fit is stable from one run to the next. Fitted afresh to run P10, the metal
resistances move by less than 0.1%, the capacitances by at most 2.2% (M6,
0.1492 to 0.1525 fF/um) and the via resistances by at most 0.12% (V1, 17.37 to
17.39 ohm). The flow therefore keeps run P7's values.

Clock wires
===========

``flow/parasitics.tcl`` replaces the fit's clock wire with M5's values
(``set_wire_rc -clock -layer M5``). The fit's clock wire is a mean over all
clock nets (45.0 ohm/um in the P7 fit, 45.4 in the P8 fit and 44.8 in the P10
fit), and most of those
are short leaf nets on M2 and M3. The delay that matters for balancing is on the
trunk nets to the far data macros, 80 to 160 um long, which the router puts on
M5 to M7. On run P7's final placement the fit's mean clock wire put the clock of
way 2's data macros at 397 ps, extraction at 319 ps, and M5's values at 341 ps.
A balancing step tuned to the mean clock wire would delay the macros by the
wrong amount.

Correlation on run P10
======================

The specification holds the estimate to extraction on the arrivals at the 200
worst setup endpoints: within 5% on average and 10% at worst.

The script times run P10's routed database (``6_final.odb``) at the slow corner
as sign-off does, on a fresh OpenRCX extraction with propagated clocks and with
the committed SDC of the functional mode read after the parasitics. It takes the
200 endpoints with the least setup slack, each endpoint once. It then times the
same database again with the placement estimate from the values under test,
with the constraints that the first session resolved, so that the port budgets
count from the same register in both, and reads the data arrival at those 200
endpoints. The arrival includes the launching clock, so the comparison covers
clock and data wires together. The error of an endpoint is the estimated
arrival less the extracted one, over the extracted one. The mean error is taken
over the absolute errors, and the signed mean shows the bias.

=================================  ===========  ===========  ============  =======
Values under test                  Mean error   Worst error  Mean, signed  Result
=================================  ===========  ===========  ============  =======
``flow/parasitics.tcl`` (P7 fit)   1.23%        +6.24%       +0.34%        met
fresh fit to run P10               1.71%        +7.31%       +1.40%        met
limit                              5%           10%
=================================  ===========  ===========  ============  =======

The first row is the estimate that the flow used to build run P10, and it is the
one held to the specification's limits. The second row is a fresh fit to
P10's own extraction, which keeps the fit's mean clock wire. Its errors lean
further to the late side, which is what the mean clock wire does on the long
trunks.

Up to run P9 the script took the endpoints from the flow's own extraction and
the SDC that the flow wrote after the clock tree, whose port budgets count from
a register 8.8 ps later than sign-off's. That set of 200 held more paths from the
input ports and fewer into the far data macros, and gave 1.16% and +4.45% on
run P9, 0.85% and 4.54% on run P7, the run that the values were fitted on, and
1.04% and 5.03% on run P8. Timed as sign-off times it, run P9 gives the same
figures as run P10 above.

The report lines of run P10:

.. code-block:: text

   Layer RC under test: flow/parasitics.tcl
   Arrivals at the 200 worst setup endpoints, slow corner, placement estimate against OpenRCX extraction of 6_final.odb
     mean |error| 1.23% (limit 5%), worst +6.24% at u_data_way3_bank1.u_ram/addr_in[2] (limit 10%), mean +0.34%

The 200 endpoints have an extracted slack of +53.1 to +162.9 ps. Three of them
are estimated more than 4% off and two more than 5%, all late and all at the
address pins of way 3's bank 1 data macro, in the south-east corner of the
block, where the request address arrives over the longest wires. No endpoint
is estimated more than 2.1% early.

.. list-table:: Largest errors of the flow's estimate, run P10 (arrivals in ps)
   :header-rows: 1

   * - Endpoint
     - Extracted
     - Estimated
     - Error
     - Fresh fit
     - Slack
   * - ``u_data_way3_bank1.u_ram/addr_in[2]``
     - 1,258.9
     - 1,337.5
     - +6.24%
     - +7.31%
     - +161.8
   * - ``u_data_way3_bank1.u_ram/addr_in[4]``
     - 1,262.5
     - 1,330.3
     - +5.36%
     - +6.43%
     - +158.2
   * - ``u_data_way3_bank1.u_ram/addr_in[6]``
     - 1,285.5
     - 1,346.6
     - +4.76%
     - +5.84%
     - +135.2
   * - ``u_reload.complete$_SDFF_PN0_/D``
     - 1,317.3
     - 1,360.8
     - +3.30%
     - +4.39%
     - +130.5
   * - ``u_data_way3_bank0.u_ram/we_in``
     - 1,272.2
     - 1,312.5
     - +3.17%
     - +4.29%
     - +149.8
   * - ``u_data_way3_bank1.u_ram/we_in``
     - 1,286.2
     - 1,325.4
     - +3.05%
     - +4.19%
     - +134.5

The slack column is the extracted setup slack. The late errors are
pessimistic, and they sit on endpoints with more than +130 ps of slack. On the
endpoints with the least slack the estimate is close. The worst endpoint, the
clock gate of ``u_reload.entry[0]`` at +53.1 ps extracted and sign-off's worst
path, is estimated 1.11% early.

The 950 MHz grade
=================

The grade is estimated with the same fitted values, and the check was run on its
200 worst setup endpoints at its own period, on run P17's routed database:

==========================  ==============  ===========  ========
Estimate                    Mean |error|    Worst        Limit
==========================  ==============  ===========  ========
the flow's, fitted to P7    1.54%           -5.51%       5%, 10%
a fresh fit to P17          2.01%           +6.18%       5%, 10%
==========================  ==============  ===========  ========

The flow's estimate has its worst error at ``u_datapath.lsu_rsp_data[69]``, and
the fresh fit at the address of way 3's bank 0 data macro. Both are within the
limits, so the grade keeps the fitted values. P17 is not signed off, so these are
the figures of the grade's first routed run rather than of its release.

What this does not cover
========================

The correlation is made at the slow corner only, and on data arrivals, not on
slews or on hold. The kit has one set of extraction rules, so there is no
separate best and worst extraction to compare. The estimate is taken on the
routed placement, so the figures judge the wire model alone and not the changes
that the later stages make to the placement. Arrivals at the data macros rest on
a typical-only macro timing model and are estimates.

The figures are those of ``make check-rc`` on run P10's routed database, in
``build/checks/rc_correlation_flow`` (the flow's estimate) and
``build/checks/rc_correlation`` (the fresh fit). A new run gives new figures in
the same form.
