==================================
P6: the frozen RTL routed to GDS
==================================

Run P5's database went on through detailed routing, antennas, fill and the GDS on 8 threads,
159 minutes from synthesis in all, about two hours of it in detailed routing. The router ended
with no markers. The figures below are ORFS's final report and the flow's own sessions, not a
sign-off run.

=================================  =========  =========  ===========
Stage                              Setup WNS  Hold WNS   Target
=================================  =========  =========  ===========
Detailed placement (ideal clocks)  +138.5 ps  n/a        +117.6 ps
After clock tree and repair        +64.2 ps   +14.1 ps   +58.8 ps
After global route and repair      +60.5 ps   +14.7 ps   0 overflow
Routed, ORFS final report          +40.9 ps   +5.5 ps    0 or better
=================================  =========  =========  ===========

The final netlist has 41,364 cells with the 12 macros, of which 10,565 are repair and hold
buffers, and 6,971 scan flops in 8 chains of 871 or 872. Every cell is LVT and the utilization
is 59%. ORFS's own IR-drop report, with its default activity, read 2.9% on VDD and 2.8% on
VSS against the 3% limit. That is not the sign-off figure, which takes the workload's power.

Hold is thin after routing (+5.5 ps in the final report, +9.6 ps with the flow's own
extraction). The ECO round (``make eco``) repaired 142 cells and re-routed 283 nets, but its
detailed route was stopped after its first pass with 633 markers, so its result is unchecked.

Not run on this database: the whole ``signoff run`` (DRC, LVS, sign-off timing, power and IR
drop), the own checks (``make checks``) and ``make views``.
