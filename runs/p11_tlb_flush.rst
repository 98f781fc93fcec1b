=====================================================
P11: the TLB_FLUSH change on release 1.0's database
=====================================================

Release 1.1 adds configuration select 0x18, TLB_FLUSH, to release 1.0 as a functional ECO.
The RTL patch is ``eco/tlb_flush.patch``, and ``eco/tlb_flush.tcl`` makes the same logic on
the ECO round's ``6_final.odb`` of run P10. P11 ran that script on P10's database in the
project checkout (``make tlb-flush`` on a copy of P10's results), on 8 threads.

Plan
====

The change needs no new register. A TLB_FLUSH that waits for the gathering queue is held as
the configuration unit's IDLE state with its ``respond`` flag set, which no other write
leaves behind, and ``fm_ptr_load``, unused for a configuration write, marks the write in FM.
Each changed register keeps its old next-state logic, and new cells in front of its D pin
read register outputs and the buffered reset only. The counts below were taken from the
script before the run.

====================================================  =====  ===================================
Group                                                 Cells  Registers whose D pin moves
====================================================  =====  ===================================
select 0x18 decoded in TC                             6
status OK and the FM mark                             3      ``fm_status[1:0]``, ``fm_ptr_load``
write in FM, wait, end of the wait, held answer       15
wait flag and ENABLE left alone                       7      ``respond``, ``translate``,
                                                             ``walk_enable``, ``gather``
translation buffer and held fault dropped             22     ``valid[19:0]``, ``fault_valid``
response valid, id and ready                          10     ``lsu_rsp_valid``, ``lsu_rsp_id[3:0]``,
                                                             ``lsu_req_ready``
total                                                 63     34
====================================================  =====  ===================================

The cells are 26 AND2x2, 12 INVx1, 8 AO22x1, 3 NOR2x1, 3 AND3x1, 3 AND5x1, 3 NAND2x1 and
one each of OR2x2, NOR3x1, OA21x2, AO21x1 and BUFx4, all LVT. Nets: 63 new, the 34 old D
nets, which now feed a new cell, and 32 register outputs and the buffered reset, which gain
a load, so 129 nets are routed again. No cell of release 1.0 moves, none is removed but
fill, and no clock-tree cell or port changes.

The route
=========

The timing round's route holds every other routed net as special wiring and routes only the
changed nets, but the router does not check corner spacing between a new wire and a held
one. The route (``flow/eco_route.tcl``, used by the timing round as well) now checks the
area of the change after each round with the router's own checker, ``drt::check_drc``, and
routes the nets at each new marker again. Getting there took these trials, each stopped or
failed on what it showed:

====  ===========================================================  ==================================
Try   What it showed                                               Change that followed
====  ===========================================================  ==================================
1     Every held net kept all its shapes: 29 GB, and with the      Held nets keep only their shapes
      release build's detailed route beside it, 25 minutes an      in the area (guides and pins plus
      iteration                                                    5 um): 13 GB
2     ``check_drc`` on the signed-off database reports 265         Markers that stand before the
      markers in the area (185 end-of-line keep-out, 39 metal      route are left out
      spacing, 26 end-of-line spacing, 10 corner spacing, 5 min
      width) that sign-off's routing check does not
3     ``check_drc`` in the routing session left 13 to 21 GB        The check runs in a session of its
      behind, and the next route ran five times slower             own on a copy of the database: 7 GB
4     A new net had no guides: the incremental global route        The incremental mark is set before
      takes only what changes after its start mark                 the first new cell, and a net with
                                                                   no guides stops the script
5     Neighbours at markers routed again had no guides (the        From the second round the global
      incremental route ignores nets whose pins did not change),   router routes the nets at markers
      and their old guides, kept or rebuilt from their wiring,     afresh, with every other net held
      failed DRT-0218 on some nets                                 as special wiring, which it leaves
                                                                   alone
6     Routing only the new nets again, with a blockage over each   Held neighbours are routed again
      marker, left 38 of 40 markers where they were                with the new nets
====  ===========================================================  ==================================

In the last trial the second round, routing held neighbours again after a global route of
just the nets at the markers, stopped with DRT-0218 (guide is not connected to design) on
net8247, net8250, net8256, net6026 and others, buffer-tree nets with many pins. The same
error came with their old guides and with guides rebuilt along their wiring. This is not
solved, so ``eco/tlb_flush.tcl`` runs one round, writes its database with the markers left
and then fails. P11's database is that round's.

Result
======

The change placed without moving any cell of release 1.0 (largest displacement of a new cell
from its start point 1.7 um). One route round took 14 minutes on 8 threads for the whole
script, with the release build's checks running beside it::

   TLB_FLUSH: 63 cells added, 129 nets touched
   ECO route: 265 markers in the area before routing
   ECO route 1: 129 nets to route, 36976 held as fixed wiring
   [INFO DRT-0199]   Number of violations = 3.
   ECO route 1: 31 new short and corner-spacing markers, 50 nets at them, 18 other new markers of the checker

(That round counted only shorts and corner spacing. Since sign-off found the other new
markers to be real as well, the route now counts every new marker.) Sign-off on the finished
database (``signoff run signoff/l1d_tlb_flush.toml``, without goals on the frozen figures and
without a record row, neither of which is set until a clean route exists)::

   PASS  equiv        6 of 6 items passed, 226 s
   PASS  frozen       6 of 6 items passed, 321 s
   PASS  slack        36 of 36 items passed, 253 s
   PASS  electrical   13 of 13 items passed, 239 s
   PASS  power        3 of 3 items passed, 841 s
   PASS  ir           2 of 2 items passed, 1132 s
   PASS  gatesim      24 of 24 items passed, 968 s
   FAIL  lvs          6 of 7 items passed, 452 s
           fail shorts: 3 shorts: _14438_ to _28897_ on M2 at 20.799 144.639 um, net8201 to
           tlb_flush_ready_out on M2 at 22.914 159.417 um, VDD to tlb_flush_tc_flush_n_out on M3
   FAIL  routing      4 of 15 items passed, 1251 s
           Corner_Spacing M2 6, M3 17, M4 2; Lef58EolKeepOut M3 3, M4 3, M5 6;
           Lef58SpacingEndOfLine M3 1, M4 1; Short M2 2, M3 1

So the gate-level change is the patched RTL's logic (equivalence against the patched RTL's
own synthesis), nothing that ``[frozen]`` keeps has changed, and timing at both corners still
passes with the new cells. Every routing error lies beside a new wire, where a held
neighbour's wiring blocks it, and needs that neighbour routed again. The sign-off's DRC,
``rtl`` and mutant checks had not ended when this record was written.

P8e2's case
===========

The timing round was run again on P8's routed database, in a copy of that run's folder, with
the new ``flow/eco.tcl`` and ``flow/eco_route.tcl`` (8 cells, 16 nets, 4 threads). Its first
round ended with 0 router markers, as P8e2 did, and the check found exactly the four errors
that P8e2's sign-off had found, so the gap is now seen where it arises::

   ECO route: 219 markers in the area before routing
   ECO route 1: 16 nets to route, 42743 held as fixed wiring
   ECO route 1: 4 new short and corner-spacing markers, 7 nets at them, 0 other new markers of the checker
   Corner Spacing (30.9780, 39.6290) - (30.9960, 39.6290) on Layer M3 net:_02660_ net:net8103
   Corner Spacing (29.2500, 38.8180) - (29.2680, 38.8210) on Layer M3 net:_02659_ net:net11523
   Corner Spacing (29.2140, 38.7770) - (29.2320, 38.7790) on Layer M3 net:_02659_ net:net7859
   Corner Spacing (30.7260, 48.7010) - (30.7440, 48.7030) on Layer M3 net:_08130_ net:net8148

Its second round, which routes those 7 nets again with the held neighbours among them, had
not ended when this record was written.
