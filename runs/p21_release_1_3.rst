========================================
P21: release 1.3, the first routed build
========================================

``make signoff SIGNOFF_ARGS="--release --record"`` ran in a fresh clone of commit b2162d3 with
an empty HOME and build folder, on 8 threads, from 11:33. The tree step stopped with EST-0104
in the restitch's new buffer removal, which needs the parasitics of the new hops first. The
clone was brought to commit 6cfc35f, which adds only that estimate to
``flow/scan_restitch.tcl``, a script that the steps before the tree do not read, and the same
``make signoff`` went on from the tree step at 11:56. Detailed routing ended with 0
violations. The ECO round found nothing to repair::

   Scan: 6971 flops restitched in 8 chains of 871, 871, 872, 871, 871, 872, 871, 872, 2 buffers removed, 0 unloaded inverters kept
   ECO: setup WNS 37.0 ps, hold WNS 10.3 ps, 0 slew and 0 capacitance violations
   ECO: nothing fails on extracted parasitics, so the database is left as it is

``signoff`` refuses ``--release`` together with ``--record``, so the sign-off of the make
run did not start. It was run on its own with ``--record`` (``runs/signoff.csv`` now holds
its figures)::

   FAIL  clocks       8 of 10 items passed, 886 s
         fail slew/func/TT: 61.348 ps (at most 60), u_reload.entry[0].line_q[29]$_DFF_P_/CLK; 6 of 6971 pins over
         fail slew/shift/TT: 61.348 ps (at most 60), u_reload.entry[0].line_q[29]$_DFF_P_/CLK; 6 of 6971 pins over
   figures: ... synth_cells=31792 ... cell_area_um2=5700.9 wire_length_um=4.4624e+05 power_mw=88.854
            setup_slack_ns=0.037394 hold_slack_ns=0.010296 ...
   SIGNOFF FAIL l1d (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock was not applicable because the clone has no lock folder beside it. The mutant
check caught 29 of 30 and 19 of 20, with survivors 28 and 103 (specification,
Verification). The own checks::

   four_state_reset: PASS (RTL and final netlist)     vt_mix: PASS (SLVT 0.0%)
   outline: PASS (53.8% at the start, 56.3% placed)    scan_shift_sim: PASS (8 chains)
   clock_skew: PASS (35.2 ps at SS, 31.8 ps at FF)    supply_pins: PASS (26 shapes as in release 1.0's LEF)
   rc_correlation: PASS (flow's estimate 1.19% mean, +4.53% worst; fresh fit 2.55%, +5.45%)
   stage_margins: placed +150.6 ps (bar 117.6), clock tree +50.2 ps (bar 58.8, missed),
                  routed and extracted +37.4 ps (bar 0)

=======================  =========  =========
Figure                   P10 (1.0)  P21 (1.3)
=======================  =========  =========
cells after synthesis    31,401     31,792
setup WNS placed (ps)    +134.0     +150.6
setup WNS tree (ps)      +64.2      +50.2
setup WNS routed (ps)    +53.1      +37.4
hold WNS at FF (ps)      +7.1       +10.3
skew SS / FF (ps)        47.5/39.4  35.2/31.8
power at TT (mW)         88.5       88.9
wire length (um)         439,558    446,241
=======================  =========  =========

``make views-check`` had started before that report existed and failed for it. Run again
afterwards on the same views it passed::

   views_timing: PASS, every figure within 1.0 ps of sign-off
   views_readback: budgets PASS
   views-check: PASS

Two items fail. The clock slew at TT is 61.3 ps on 6 register clock pins behind reload
entry 0's clock gate, against 60 ps. The ECO round repairs slew on signal nets only, and
the tree step's repair does not look at TT, so nothing in the flow sees this net. After the
tree, setup is +50.2 ps against the stage margin of +58.8 ps: the tree step's setup repair
stopped at +49.2 ps on the enable of the gathering queue's entry 3 clock gate, and its hold
repair then put a delay cell (HB2xp67, 89 ps) on ``lsu_req_valid``, whose path to
``lsu_req_ready`` ends at +50.2 ps. Both stand in ``signoff/pending``. Neither was mended
in this run, and no second routed run was made.
