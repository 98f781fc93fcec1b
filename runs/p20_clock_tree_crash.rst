==============================================================
P20: release 1.3's first build, stopped by the tree step's repair
==============================================================

``make signoff SIGNOFF_ARGS="--release --record"`` ran in a fresh clone of commit ca0669d
(release 1.1's function with the walk and hit repairs, the new testbench cases) with an
empty HOME and build folder, on 8 threads, from 09:24. Synthesis gave 31,804 cells, and
the outline script found the fixed die again (146.880 x 220.320 um, 53.8% at the start).
Placement ended at 09:48. The clock tree step then stopped inside the repair that follows
the scan chains' restitch, 9 minutes in::

   Scan: 6971 flops restitched in 8 chains of 871, 871, 872, 871, 871, 872, 871, 872, 2 buffers removed
   repair_design -verbose -cap_margin 20 -slew_margin 30
       18000 |     +0.0% |       0 |       1 |             1 |     18067
   Signal 11 received
    2# sta::dbNetwork::net(sta::Term const*) const
    3# sta::dbNetwork::findFlatDbNet(sta::Pin const*) const
    4# rsz::RepairDesign::repairDriver(...)

The step was run again in a copy that wrote the database just before that repair. It
stopped at the same point, this time with an error in place of the crash::

   [ERROR ORD-2033] Term is not ITerm or BTerm or modBTerm.

Read fresh from that database, with the same constraints, the same repair ran to the end
in 12 seconds (20 slew violations, 22 buffers), so the fault was in the session's state,
not in the netlist. Two more copies of the step split the cause:

=====================================================  ==================================
Copy                                                   Outcome of the repair
=====================================================  ==================================
as P20, with the database written before the repair    ORD-2033 at the same iteration
the timer's network rebuilt (network_changed_non_sdc)  crash at once in initSlew
the two buffers of the old hops left in place          ran to the end (20 slew violations,
                                                       50 buffers in 20 nets)
=====================================================  ==================================

The restitch removed the buffers that served only the old hops (``wire8456`` and the
buffer in front of it) with odb calls, outside the resizer, and the resizer kept them in
its list of drivers. Rebuilding the timer's network only makes every entry of that list
stale. Rebuilding it with the constraints (``network_changed`` and the SDC read again)
was also tried and stops in the SDC, whose reference-pin guard refuses to set the port
delays a second time. Release 1.0's netlist removed two buffers in the same way (run P9)
and did not meet it, so the stale entry was harmless there by chance.

Fix (``flow/scan_restitch.tcl``, commit b2162d3): the buffers go through the resizer's
``remove_buffers``, one name at a time, and the step fails if a buffer is still there.
In a fresh session on P20's placed database, three buffers left unloaded by odb and then
removed this way were gone, and a second repair ran clean. The release build was started
again from a fresh clone of that commit (run P21).
