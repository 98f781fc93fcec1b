=====================================================
P9: the release build, signed off from a clean clone
=====================================================

The frozen RTL (commit a763ee8) with the flow of commit 70c1b68, built by ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone beside the project checkout, so that ``signoff``
compared the limits with the locked copy, with an empty build folder and an empty HOME, on
8 threads. The run took three fixes from the work on P8's databases (record
``p8e_closure_work.rst``):

- slew and load repair aim at 70% and 80% of the limits (``SLEW_MARGIN`` 30, ``CAP_MARGIN`` 20),
- the scan chains are stitched again along the clock tree after it is built,
- the ECO round changes only what fails on extracted parasitics, and leaves the database as
  it is when nothing does.

It also took the SDC's own test of whether the tree exists and the read of the SDC right
after the tree, so that the tree step's stock reports count the port budgets from the tree.

While the flow ran, the clone was brought to commit bb335f3 before the ECO round started.
Between the two commits only ``signoff/pending`` (emptied) and two comment lines of
``flow/eco.tcl`` differ, so the databases are those that ``make signoff`` builds at bb335f3.
No file that the flow or sign-off reads has changed since bb335f3. Later commits touch
documents, run records, the README and the views step (``flow/views.tcl``), and the views
were rebuilt with it from P9's database (Views, below).

Result
======

::

   ECO: setup WNS 53.1 ps, hold WNS 6.9 ps, 0 slew and 0 capacitance violations
   ECO: nothing fails on extracted parasitics, so the database is left as it is
   ...
   PASS  electrical   13 of 13 items passed, 210 s
   PASS  slack        36 of 36 items passed, 215 s
   PASS  lvs          7 of 7 items passed, 256 s
   PASS  routing      6 of 6 items passed, 651 s
   PASS  drc          3 of 3 items passed, 1162 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS l1d: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/l1d.toml --release`` on the same build, with its own output folder,
passed as well, with the record compared against the figures that the first run wrote::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS l1d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The whole ``signoff run`` passed, with ``signoff/pending`` empty and ``lock`` comparing
against the locked limits (``PASS lock 2 of 2 items passed``). The figures went to
``runs/signoff.csv``.

=====================================  ==================  ==================
Figure                                 P8                  P9
=====================================  ==================  ==================
setup WNS, SS, extracted               +69.5 ps            +53.1 ps
hold WNS, FF / SS                      +5.3 / +15.7 ps     +7.1 / +32.8 ps
slew at SS                             380 ps (10 pins)    within 320 ps
placed cells                           41,542              35,834
hold cells                             7,445               1,668
cell area                              6,042 um2           5,629 um2
utilisation (sign-off)                 59.4%               58.1%
wire                                   440,344 um          439,558 um
detailed routing (8 threads)           111 min             121 min
flow to GDS                            165 min             163 min
IR drop, VDD                           2.41%               2.41%
power on the workload, TT              88.6 mW             88.5 mW
=====================================  ==================  ==================

P9's detailed routing ran beside a CI run and the ECO trials for part of its time. Its router
went 10,186, 1,166, 668, 1 and 0 violations over five passes.

The worst setup path at SS and the worst hold path at FF::

   setup/func/SS pass 0.05313 ns (at least 0), u_queue.tc_addr[36]$_DFF_P_/QN to u_reload.entry[0].u_gate.u_icg/ENA
   hold/func/FF pass 0.00713 ns (at least 0), lsu_req_addr[19] to u_queue.entry[2].addr_q[19]$_DFF_P_/D
   hold/func/SS pass 0.032789 ns (at least 0), lsu_req_addr[30] to u_queue.entry[1].addr_q[30]$_DFF_P_/D
   output_setup/func/SS pass 0.28587 ns (at least 0), u_l2_port.l2_req_addr[26]$_DFF_P_/QN to l2_req_addr[26]

The setup path ends at a clock gate's enable, whose clock comes from high in the tree, as
on P8. The hold path is an input with a minimum delay of 0 into the request queue.

Stages
======

==================================  ==========  =========  ==================================
Stage                               Setup WNS   Hold WNS   Source
==================================  ==========  =========  ==================================
after placement                     +134.0 ps   n/a        ``stage_margins.py`` (bar +117.6)
after the tree and its repair       +64.2 ps    +13.3 ps   flow log; ``stage_margins.py`` +64.2
after global route and repair       +59.9 ps    +15.0 ps   flow log, 0 overflow
routed, extracted (ECO round)       +53.1 ps    +6.9 ps    ``flow/eco.tcl`` on its extraction
routed, extracted (sign-off)        +53.1 ps    +7.1 ps    ``signoff`` slack
==================================  ==========  =========  ==================================

The tree stage restitched the chains and found far less hold work than P8::

   Scan: 6971 flops restitched in 8 chains of 871, 871, 872, 871, 871, 872, 871, 872, 2 buffers removed
   Scan: hops 6383 within a leaf, 535 within a gate group, 45 across groups, 32 into a clock later by over 5.0 ps
   [INFO RSZ-0046] Found 1804 endpoints with hold violations.
   worst slack max 64.22
   worst slack min 13.34

The same stage on P8's placement, without the second stitch, had found 6,453. The balancing step left its group
means 69.8 ps apart here (P8: 30.7 ps), yet the skew over every register and macro pin at the
end was 47.6 ps at SS (P8: 57.7 ps).

On P9's routed database ``scripts/hold_cells.py`` counts 1,668 hold cells: 869 on functional
D pins (835 of them on paths from input ports), 386 on scan-in hops, 32 on macro inputs,
258 on other pins and 123 on pins of several classes. By launch and capture, 945 sit on paths
from input ports, 135 within one leaf and 268 within one gate group.

Stock reports
=============

The flow's stock reports read ``worst slack max -41.94`` after the tree, ``40.86`` at global
route and ``45.46`` at the end. The first two come before the project's own repair in those
steps (the tree step reports before its POST hook, the global-route step before its own), so
they are pre-repair figures. The last one and the stage-margin script's routed row (+45.5 ps)
time the ORFS extraction, which has no via resistance, with the SDC that the tree step wrote,
whose port budgets keep the reference register chosen at the tree. Sign-off extracts with the
kit's via resistance and chooses the register on its own extraction, and reads +53.1 ps, as
does the ECO round, which does the same. The stock reports are therefore not cited for the
routed margin, and sign-off's figure is.

Own checks
==========

Run by ``make checks`` on P9's databases::

   four_state_reset: PASS (the RTL, and the final netlist)
   vt_mix: SLVT 0.0% of the standard cells, limit 35% (35,834 LVT cells)
   outline: die 146.880 x 220.320 um (1.500), starting utilization 53.7%, placed 56.1%
   scan_shift_sim: 8 chains of 871 or 872, 1745 shift cycles at 10 ns, 0 wrong bits
   clock_skew: slow 47.6 ps (370.4 to 418.0 ps), fast 39.7 ps (226.1 to 265.8 ps)
   stage_margins: placed 134.0, clock tree 64.2, routed 45.5 ps (bars 117.6, 58.8, 0)
   rc_correlation: flow estimate mean 1.16%, worst +4.45% at u_data_way3_bank1.u_ram/addr_in[6]
   rc_correlation: fresh fit mean 1.46%, worst +5.43%

The layer RC in use was fitted to P7, so P9 judges it on a run that it was not fitted on.

Views
=====

``make signoff`` then wrote the views and read them back, and failed there::

   views_readback: layout PASS
   mode   corner check    views ps  signoff ps difference
   func   SS     setup      53.130      53.130     +0.000
   func   SS     hold       30.819      32.789     -1.970  MISS
   func   FF     setup     297.196     299.130     -1.934  MISS
   func   FF     hold        6.916       7.130     -0.214
   views_timing: FAIL, 4 figures differ from sign-off by more than 1.0 ps
   views_readback: budgets PASS
   views-check: FAIL: signoff_timing
   make: *** [Makefile:38: signoff] Error 1

The shift mode gave the same differences. Every miss is on a path from an input port, and
the views showed less slack than sign-off there, not more. Each view SDC held one reference
register for the port budgets (``u_l2_port.beat_data[79]``) in every corner, while sign-off
chose ``u_write_buffer.entry[0].data_q[64]`` at SS and ``u_l2_port.l2_req_data[4]`` at FF.

``make views`` now names the register whose early and late clock arrivals at both corners
come nearest those of sign-off's two registers. Rebuilt from P9's database at the release
commit (``make views views-check`` with ``VIEWS_ODB`` on P9's ECO folder)::

   views.tcl: slow mean clock arrival 367.54 ps, sign-off's register u_write_buffer.entry[0].data_q[64]$_DFF_P_/CLK
   views.tcl: fast mean clock arrival 230.61 ps, sign-off's register u_l2_port.l2_req_data[4]$_DFF_P_/CLK
   views.tcl: reference register u_write_buffer.entry[1].ptr_q$_DFF_P_/CLK, within 1.41 ps of both
   func   SS     setup      53.130      53.130     +0.000
   func   SS     hold       31.633      32.789     -1.156  MISS
   func   FF     setup     297.727     299.130     -1.403  MISS
   func   FF     hold        7.469       7.130     +0.339
   shift  SS     setup    6349.540    6348.200     +1.340  MISS
   views_timing: FAIL, 5 figures differ from sign-off by more than 1.0 ps

No single register of P9 lies within 1 ps of both of sign-off's, so one SDC per mode cannot
reproduce sign-off's port timing within 1 ps at both corners on this build. The item stays
open. The figures that bind the block, setup at SS and hold at FF, agree within 0.34 ps.

Not covered
===========

- The stage-margin script's routed row reads 7.6 ps less than sign-off, for the reasons under
  Stock reports. Both meet the bar.
- The ECO round had nothing to repair on P9, so its repair path was exercised on P8 only
  (P8e2), where sign-off found four corner-spacing errors beside the new wires.
- Hold at FF is +7.1 ps, on an input path with a minimum delay of 0.
