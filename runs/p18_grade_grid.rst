======================================================
P18: the 950 MHz grade with its own power grid, stopped
======================================================

P17's inputs with the grade's power grid (``grade/pdn.tcl`` and ``grade/pdn_fingers.tcl``),
commit be32ae6, in a fresh clone on 7 threads from 00:10. The M9 supply pins are placed from
the die as release 1.1 has them, the macro stacks use the kit's VIA56 in arrays, and M8
fingers join the tag pins' far ends and the long rail ends. The placement margin is P17's,
and global routing again had no overflow:

=====================  ==========  ==========  ==========
Stage                  P17         P18         Bar
=====================  ==========  ==========  ==========
placed                 +120.4      +120.2      +105.0
clock tree             +53.5       +47.2       +52.5
global route, setup    +39.2       +31.4       n/a
global route, hold     -31.9       -32.5       n/a
global route overflow  0           0           0
=====================  ==========  ==========  ==========

All figures are in ps, from ``scripts/stage_margins.py --period-ps 1050`` (placed, tree) and
the flow's session after its repair at global route. The tree stage misses its bar by 5.3 ps
on ``lsu_req_addr[4]`` to way 0's bank 0 data macro, where P17 met it by 1.0 ps with the
same netlist and tree script, so that margin is within the spread of the placement and is
not yet held with room.

Detailed routing had reached its second pass (12,656 markers after the first, 1,581 after
the second) when the session stopped, so the grid's routed IR, DRC and LVS were not judged.
The grid's IR figure so far is the estimate with sign-off's method on release 1.0's routed
netlist at the grade's power: 1.37% on VDD and 1.07% on VSS against 2.69% and 2.10% on
release 1.0's grid.
