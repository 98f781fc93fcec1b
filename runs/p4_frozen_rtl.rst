===============================
P4: placement of the frozen RTL
===============================

The frozen RTL (commit a763ee8) with the committed flow of commit 236790c, built from a clean
checkout exactly as CI builds it. Placement repair margin 130 ps.

::

   detailed place report_tns
   tns max 0.00
   detailed place report_worst_slack
   worst slack max 127.09
   Design area 17258 um^2 55% utilization.

The worst path is now the translation lookup that moved into AC, from the request queue's
head pointer to the registered match, 25 levels in 990.6 ps::

   u_queue.head[0]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)      96.7
   place5930/Y (BUFx3_ASAP7_75t_L)                         541.5
   ...
   u_translation.matched[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  990.6
   library setup time                                       -23.3
   slack (MET)                                              127.1

The registered outputs that replaced the reset gating (second review, case 5) have wide
margins: ``l2_req_valid`` +357 ps, ``l2_ret_credit`` +373 ps, ``lsu_req_ready`` +386 ps and
``lsu_rsp_valid`` +535 ps.

The floorplan and scan check passed on this database: 709 pins on the west edge in the
committed order, 8 chains of 871 or 872 flops (6,971 scan flops), channels clear, supplies on
M1, M2, M8 and M9 only.

.. image:: p4_placed.png
   :width: 400

=========================  =========  =========
Figure                     P3         P4
=========================  =========  =========
WNS after placement (ps)   +114.8     +127.1
TNS (ps)                   0          0
Placed utilization         n/a        55%
=========================  =========  =========

The specification's placement margin (+117.6 ps) is met. The clock tree had not been built
on this database.
