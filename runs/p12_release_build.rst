=================================================
P12: the release build, release 1.0 part only
=================================================

``make signoff SIGNOFF_ARGS=--release TLB_FLUSH_SIGNOFF_ARGS=--release`` ran in a fresh clone
of commit 35f00ce beside the project checkout, with an empty build folder and an empty HOME,
on 8 threads. That commit adds only the call to release 1.1's part at the end of ``make
signoff``. During detailed routing the clone was brought to commit 9d4ec1f, which adds the
TLB_FLUSH work, the shared ECO route (``flow/eco_route.tcl``, now used by the timing round
too), the mutant 21 case in the testbench and the request queue's proof. The flow to GDS
reads none of these, and the timing round read the new route script but took its no-op path.
During the release 1.0 sign-off it was brought to commit e61499f, and during the change's
route to a415c48, which the running session did not read.

Release 1.0
===========

The flow to GDS took 153 minutes, against 127 in P10, because the TLB_FLUSH route trials of
run P11 ran beside its detailed routing. Detailed routing went through the same iterations
with the same marker counts (10,186, 1,166, 668, 13, 1, 1, 0). The databases repeat P10's::

   f94cdb828bd580a9d03e31b1bdbda441  P12 eco/6_final.odb
   f94cdb828bd580a9d03e31b1bdbda441  P10 eco/6_final.odb
   ab6062420327de66733aa415bd66661a  P12 and P10 base/5_1_grt.odb
   72a80575d9aedcfbab4d27e555ee52d3  P12 and P10 base/6_final.v

so the changed timing round (design review, E4) leaves release 1.0 as it was::

   ECO: setup WNS 53.1 ps, hold WNS 6.9 ps, 0 slew and 0 capacitance violations
   ECO: nothing fails on extracted parasitics, so the database is left as it is
   ...
   PASS  bench        15 of 15 items passed, 146 s
   PASS  mutants      2 of 2 items passed, 1137 s
   PASS  drc          3 of 3 items passed, 1091 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS l1d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off ran with the testbench that now holds the case for mutant 21, and the mutant
check left only survivor 103 of the control draw. Every own check passed (four-state reset on
the RTL and the netlist, Vt mix, outline, scan shift, skew, stage margins, RC correlation),
and so did the views and their read-back (``views-check: PASS``). The figures are P10's:
setup +53.1 ps at SS, hold +7.1 ps at FF, 88.5 mW, RC correlation 1.71% and +7.31% with a
fresh fit.

Release 1.1
===========

``make signoff-tlb-flush`` started the change with the route script of commit e61499f, which
routes held neighbours again after an incremental global route. Run P11 had meanwhile shown
that this leaves them without guides, so the run was stopped in the change's first route
round, and ``make signoff`` ended with status 1. Release 1.1 was not built in this clone.
