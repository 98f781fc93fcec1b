==================================
P3: translation lookup moved to AC
==================================

RTL of about 17:50 (working tree before commit 7a3dbeb), placement repair margin 130 ps.

::

   worst slack max 114.76
   tns max 0.00

Core 143.856 x 216.000 um, 6,945 flip-flops, 8 scan chains of 868 or 869 flops. Of 22,929
endpoints none was below +58.8 ps and one was below +117.6 ps: ``lsu_req_valid`` to
``u_data_way3_bank1.u_ram/ce_in``, the AC path from the port to the farthest data macro.
Next came ``lsu_req_addr`` to the tag macros' write data and mask (+125 to +138 ps) and the
request queue to the translation buffer (+133 ps).

.. image:: p3_placed.png
   :width: 400

The picture shows the placed cells in the west band and in the gap between the two data
rows, the tag column at mid-height and the four data columns with their channels.

The trial netlist's target after placement (+58.8 ps) is met. The specification's
placement margin (+117.6 ps) is missed by 2.8 ps on one endpoint. The clock-tree stage had
not run on this database.
