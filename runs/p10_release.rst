=======================================================
P10: the release build, with views that match sign-off
=======================================================

Run P9 signed the block off, but its ``make signoff`` failed at the last step, where the
hand-off views are read back and their timing is compared with sign-off's. P10 is the same
build after two changes that the flow to GDS does not read:

- ``flow/views.tcl`` writes each mode's SDC with port delays that end where sign-off's do at
  both corners (integration notes, Views),
- the own checks extract the routed database with the kit's via resistance, as sign-off
  does, and the routed stage margin and the RC correlation read the committed SDC after the
  parasitics, so that the port budgets count from the routed block's clock arrivals.

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit 08ff44d beside the
project checkout, with an empty build folder and an empty HOME, on 8 threads. While the
clock tree step ran, the clone was brought to commit 74dc796, which changed only
``scripts/rc_correlation.py``, ``scripts/rc_arrivals.tcl`` and a run record. The flow does
not read them, and the own checks ran with them.

Result
======

::

   ECO: setup WNS 53.1 ps, hold WNS 6.9 ps, 0 slew and 0 capacitance violations
   ECO: nothing fails on extracted parasitics, so the database is left as it is
   ...
   PASS  slack        36 of 36 items passed, 137 s
   PASS  routing      6 of 6 items passed, 758 s
   PASS  drc          3 of 3 items passed, 1056 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS l1d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ...
   views-check: PASS

``make signoff`` then ended with status 0. The whole ``signoff run`` passed, with ``signoff/pending`` empty, ``lock`` comparing against
the locked limits and ``record`` comparing the figures with ``runs/signoff.csv``. The worst
paths are P9's::

   setup/func/SS 0.05313 ns (at least 0), u_queue.tc_addr[36]$_DFF_P_/QN to u_reload.entry[0].u_gate.u_icg/ENA
   hold/func/FF 0.00713 ns (at least 0), lsu_req_addr[19] to u_queue.entry[2].addr_q[19]$_DFF_P_/D
   hold/func/SS 0.032789 ns (at least 0), lsu_req_addr[30] to u_queue.entry[1].addr_q[30]$_DFF_P_/D
   output_setup/func/SS 0.28587 ns (at least 0), u_l2_port.l2_req_addr[26]$_DFF_P_/QN to l2_req_addr[26]

The flow's inputs are those of P9, and so are its databases. The global-route database
``5_1_grt.odb``, the routed and final databases and the final netlist are byte for byte
those of P9, and the GDS differs only in the dates in its headers. The sign-off
figures are the same. Of the figures that sign-off wrote, only the RTL simulation's run time
differs. P9's record gives the stages and the hold cells, which P10 repeats.

=====================================  ==================  ==================
Figure                                 P9                  P10
=====================================  ==================  ==================
setup WNS, SS, extracted               +53.1 ps            +53.1 ps
hold WNS, FF / SS                      +7.1 / +32.8 ps     +7.1 / +32.8 ps
detailed routing (8 threads)           121 min             92 min
flow to GDS                            163 min             127 min
views, worst timing difference         1.97 ps             0.363 ps
make signoff                           failed (views)      passed
=====================================  ==================  ==================

P9's detailed routing ran beside a CI run and the ECO trials for part of its time, and P10's
beside lighter work. The router went 10,186, 1,166, 668, 13, 1, 1 and 0 violations over its
passes in both runs.

Own checks
==========

Run by ``make checks`` on P10's databases::

   four_state_reset: PASS (the RTL, and the final netlist)
   vt_mix: SLVT 0.0% of the standard cells, limit 35%
   outline: die 146.880 x 220.320 um (1.500), starting utilization 53.7%, placed 56.1%
   scan_shift_sim: 8 chains, 1745 shift cycles at 10 ns, PASS
   slow          6971         16    370.2    394.4    417.8     47.5  met
   fast          6971         16    226.0    247.2    265.4     39.4  met
   placed              3_place.odb   placement       134.0        0.0    117.6  met
   clock tree          4_cts.odb     placement        64.2        0.0     58.8  met
   routed, extracted   6_final.odb   spef             53.1        0.0      0.0  met
   rc_correlation (fresh fit): mean |error| 1.71% (limit 5%), worst +7.31% at u_data_way3_bank1.u_ram/addr_in[2] (limit 10%), mean +1.40%
   rc_correlation (flow/parasitics.tcl): mean |error| 1.23% (limit 5%), worst +6.24% at u_data_way3_bank1.u_ram/addr_in[2] (limit 10%), mean +0.34%

The skew is 0.1 to 0.3 ps lower than P9's record gives, and the RC correlation moved,
because the checks now extract with the kit's via resistance and time the routed block as
sign-off does. With the SDC that the flow wrote after the tree, the 200 worst endpoints held
more paths from the input ports. Timed as sign-off times it, the set starts at sign-off's
worst path and holds more paths into way 3's far data macro, where the estimate is late by up
to 6.24%.

Views
=====

::

   views.tcl: slow mean clock arrival 367.54 ps, sign-off's register u_write_buffer.entry[0].data_q[64]$_DFF_P_/CLK
   views.tcl: fast mean clock arrival 230.61 ps, sign-off's register u_l2_port.l2_req_data[4]$_DFF_P_/CLK
   views.tcl: reference register u_datapath.way_data[2][19]$_DFF_P_/CLK, 6.27 ps before sign-off's at both corners, within 0.36 ps
   views_gds_pins: 735 pin shapes and 711 labels at the top of l1d
   views_readback: layout PASS
   mode   corner check    views ps  signoff ps difference
   func   SS     setup      53.130      53.130     +0.000
   func   SS     hold       32.548      32.789     -0.241
   func   FF     setup     298.891     299.130     -0.239
   func   FF     hold        6.775       7.130     -0.355
   shift  SS     setup    6347.837    6348.200     -0.363
   shift  SS     hold       32.548      32.789     -0.241
   shift  FF     setup    6606.377    6606.600     -0.223
   shift  FF     hold        6.775       7.130     -0.355
   views_timing: PASS, every figure within 1.0 ps of sign-off
   views_readback: budgets PASS

The reference register's early and late arrivals at both corners lie within 0.36 ps of one
distance from those of sign-off's registers, and every port delay is moved by that distance.
Every figure is within 0.37 ps of sign-off's, and every difference leaves the views with
slightly less slack.

Not covered
===========

- The ECO round had nothing to repair, so its repair path was exercised on P8 only (P8e2),
  where sign-off found four corner-spacing errors beside the new wires.
- Hold at FF is +7.1 ps, on an input path with a minimum delay of 0.
- The flow's stock reports are still not cited, for the reasons in P9's record.
