===================================
P1: first placement of the full RTL
===================================

The first complete RTL (commit 18e2b2b, ``TLB_ENTRIES`` = 20) went through synthesis at SS,
the floorplan, scan swap, timing-driven global placement, scan stitching, ``repair_design``
and detailed placement. No setup repair ran at placement yet.

::

   detailed place report_tns
   tns max -791.43
   detailed place report_wns
   wns max -26.18

Core 145.152 x 218.160 um, placed utilization 54.9% (5,207 um2 of cells with the scan flops,
12,172 um2 of macros). 34 endpoints were negative, 974 below +58.8 ps and 1,489 below
+117.6 ps.

Cause
=====

The worst paths were structural and belonged in the RTL, not the flow:

1. The last beat's quadword index fanned out to the bit write masks of all four tag macros
   through one net of about 200 loads, and 600 ps of the -26 ps path was its buffer chain.
2. The TC request was read from the request queue through ``tc_index`` (fan-out 38), and
   about 540 ps went by before the tag compare and the translation lookup could start::

      u_pipeline.tc_index[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   106.2
      place10487/Y (BUFx6f_ASAP7_75t_L)                        187.2
      ...
      _61320_/Y (OAI21x1_ASAP7_75t_L)                         1111.4

3. The gathering-queue merge searched entries by age from ``head``, about 29 levels deep.
4. The port address reached the tag write data and the data macros' ``ce_in`` through the
   write-buffer drain choice.

Fix
===

The RTL gained a TC request register loaded from the port or the reissued entry, a
registered last-beat flag for the tag write mask, a per-entry "youngest of its quadword" flag
for the merge, and a shorter port-to-macro select. The result is run P2.

==========================  =========  =========
Figure                      P1         P2
==========================  =========  =========
WNS after placement (ps)    -26.2      +57.2
TNS (ps)                    -791       0
Endpoints below +117.6 ps   1,489      79
==========================  =========  =========
