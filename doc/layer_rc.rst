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

The values in use were fitted to run P7. They are judged here on run P9, the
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
via per micron of wire, and on run P9 the vias made up 40% of the extracted
resistance, which the signal wire spreads over the Steiner length.

How the values are fitted
=========================

``scripts/rc_correlation.py`` (``make check-rc``) fits a routed database in
three steps.

#. OpenRCX extracts the database with the kit's rules. For every routed signal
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

On run P9's routed database the fit covered 37,042 nets with 439,948 um of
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

The fit is stable from one run to the next. Fitted afresh to run P9, the metal
resistances move by less than 0.1%, the capacitances by at most 2.2% (M6,
0.1492 to 0.1525 fF/um) and the via resistances by at most about 3% (V2, 17.76
to 18.30 ohm). A fresh fit to run P8 had moved them by about as much. The flow
therefore keeps run P7's values.

Clock wires
===========

``flow/parasitics.tcl`` replaces the fit's clock wire with M5's values
(``set_wire_rc -clock -layer M5``). The fit's clock wire is a mean over all
clock nets (45.0 ohm/um in the P7 fit, 45.4 in the P8 fit and 45.3 in the P9
fit), and most of those
are short leaf nets on M2 and M3. The delay that matters for balancing is on the
trunk nets to the far data macros, 80 to 160 um long, which the router puts on
M5 to M7. On run P7's final placement the fit's mean clock wire put the clock of
way 2's data macros at 397 ps, extraction at 319 ps, and M5's values at 341 ps.
A balancing step tuned to the mean clock wire would delay the macros by the
wrong amount.

Correlation on run P9
=====================

The specification holds the estimate to extraction on the arrivals at the 200
worst setup endpoints: within 5% on average and 10% at worst.

The script times run P9's routed database (``6_final.odb``) at the slow corner
with propagated clocks, first with the flow's own extraction
(``6_final.spef``), and takes the 200 endpoints with the least setup slack, each
endpoint once. It then times the same database again with the placement
estimate from the values under test and reads the data arrival at those 200
endpoints. The arrival includes the launching clock, so the comparison covers
clock and data wires together. The error of an endpoint is the estimated
arrival less the extracted one, over the extracted one. The mean error is taken
over the absolute errors, and the signed mean shows the bias.

=================================  ===========  ===========  ============  =======
Values under test                  Mean error   Worst error  Mean, signed  Result
=================================  ===========  ===========  ============  =======
``flow/parasitics.tcl`` (P7 fit)   1.16%        +4.45%       +0.08%        met
fresh fit to run P9                1.46%        +5.43%       +1.06%        met
limit                              5%           10%
=================================  ===========  ===========  ============  =======

The first row is the estimate that the flow used to build run P9, and it is the
one held to the specification's limits. The second row is a fresh fit to
P9's own extraction, which keeps the fit's mean clock wire. Its errors lean
further to the late side, which is what the mean clock wire does on the long
trunks. On run P7, the run that it was fitted on, the first estimate agreed
within 0.85% on average and 4.54% at worst, and on run P8 within 1.04% and
5.03%.

The report lines of run P9:

.. code-block:: text

   Layer RC under test: flow/parasitics.tcl
   Arrivals at the 200 worst setup endpoints, slow corner, placement estimate against OpenRCX extraction of 6_final.odb
     mean |error| 1.16% (limit 5%), worst +4.45% at u_data_way3_bank1.u_ram/addr_in[6] (limit 10%), mean +0.08%

The 200 endpoints have an extracted slack of +45.5 to +144.3 ps. None of them
is estimated more than 5% off, and four are more than 4% off. The largest late
errors are at the data macro inputs of way 3, at the east end of the block,
where the request address and write strobes arrive over the longest wires. The
largest early errors are at three scan enable pins of translation buffer entry
18:

.. list-table:: Largest errors of the flow's estimate, run P9 (arrivals in ps)
   :header-rows: 1

   * - Endpoint
     - Extracted
     - Estimated
     - Error
     - Fresh fit
     - Slack
   * - ``u_data_way3_bank1.u_ram/addr_in[6]``
     - 1,294.4
     - 1,351.9
     - +4.45%
     - +5.43%
     - +126.5
   * - ``u_translation.entry[18].vpn_q[29]$_DFF_P_/SE``
     - 1,282.4
     - 1,228.9
     - -4.18%
     - -3.09%
     - +144.1
   * - ``u_translation.entry[18].vpn_q[8]$_DFF_P_/SE``
     - 1,282.6
     - 1,229.1
     - -4.17%
     - -3.09%
     - +143.8
   * - ``u_translation.entry[18].vpn_q[7]$_DFF_P_/SE``
     - 1,282.3
     - 1,228.9
     - -4.17%
     - -3.09%
     - +144.3
   * - ``u_data_way3_bank1.u_ram/addr_in[7]``
     - 1,290.5
     - 1,330.0
     - +3.06%
     - +4.03%
     - +130.4
   * - ``u_reload.complete$_SDFF_PN0_/D``
     - 1,326.1
     - 1,366.1
     - +3.02%
     - +3.99%
     - +121.8
   * - ``u_data_way3_bank0.u_ram/we_in``
     - 1,281.1
     - 1,317.8
     - +2.87%
     - +3.88%
     - +141.1
   * - ``u_data_way3_bank1.u_ram/we_in``
     - 1,295.1
     - 1,330.7
     - +2.75%
     - +3.77%
     - +125.8

The slack column is the extracted setup slack. The early errors are
optimistic, but they sit on endpoints with more than +140 ps of slack. On the
endpoints with the least slack the estimate is close: the worst endpoint
(``u_translation.matched[3]``, +45.5 ps extracted) is estimated 0.79% early.

What this does not cover
========================

The correlation is made at the slow corner only, and on data arrivals, not on
slews or on hold. The kit has one set of extraction rules, so there is no
separate best and worst extraction to compare. The estimate is taken on the
routed placement, so the figures judge the wire model alone and not the changes
that the later stages make to the placement. Arrivals at the data macros rest on
a typical-only macro timing model and are estimates.

The figures are those of ``make check-rc`` on run P9's routed database, in
``build/checks/rc_correlation_flow`` (the flow's estimate) and
``build/checks/rc_correlation`` (the fresh fit). A new run gives new figures in
the same form.
