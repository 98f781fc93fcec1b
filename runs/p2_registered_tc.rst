====================================
P2: registered TC request, repair on
====================================

The RTL of P2 is a working-tree state between commits 18e2b2b and cbd31ac, with the fixes of
run P1. Setup repair with a 60 ps margin was added after ``repair_design``, but it found
nothing under its margin, so the gain over P1 came from the RTL.

::

   worst slack max 57.16
   tns max 0.00

Core 144.288 x 216.000 um. Of 22,866 endpoints, 1 was below +58.8 ps and 79 below +117.6 ps.

Cause
=====

Three structures were left:

1. ``lsu_req_valid`` (470 ps input delay) went through 12 levels to the tag macros'
   ``wdata_in``, ``wmask_in`` and ``waddr_in``, because the tag write mux depended on whether
   a request entered. The write is never for the entering request::

      lsu_req_valid (in)                                     497.3
      input248/Y (BUFx2_ASAP7_75t_L)                          542.6
      ...
      u_tag_way3.u_ram/wdata_in[55] (fakeregfile_64x64)      1033.8
      library setup time                                      -50.0
      slack (MET)                                              57.2

2. ``u_queue.tc_addr`` compared against the queue and reload entries fed the replay decision
   in the same cycle (+59 to +114 ps).
3. ``lsu_req_addr[4]`` chose the bank's ``ce_in`` (+89 ps).

Fix
===

The translation lookup moved to AC (the entering address is compared and the match
registered for TC), the TC request register and the lookup select by ``ready`` (a flop)
rather than by the reissue decision, and the placement repair margin went to 130 ps. The
result is run P3.
