==================================================
P15: releases 1.0 and 1.1 under the corrected size
==================================================

The size limit of release 1.0's locked file changed from 96,000 to 48,000 cells, the planned
size, so the size check's bar fell from 144,000 to 72,000 cells. The SDC, the macro clock
script and the flow's make files also changed for the speed grade, in ways that must leave
releases 1.0 and 1.1 as they were. ``make signoff SIGNOFF_ARGS=--release
TLB_FLUSH_SIGNOFF_ARGS=--release`` ran in a fresh clone of commit a033f56, with an empty build
folder and an empty HOME, on 8 threads, from 20:31 to 22:34, and ended without error::

   SIGNOFF PASS l1d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS l1d_tlb_flush: 30 passed; not applicable: antenna, rebuilt, levels, faults
   cells pass 29425 cells (at most 72000), buffers and ties aside; 48000 planned    (release 1.0)
   cells pass 29351 cells (at most 72000), buffers and ties aside; 48000 planned    (release 1.1)

Every own check and both views' read-back passed, and the databases equal P10's and P14's::

   f94cdb828bd580a9d03e31b1bdbda441  eco/6_final.odb (release 1.0)
   af2170d0c51b0e8617594683e0a01e18  tlb_flush/6_final.odb (release 1.1)

This clone was made before the grade's changes to shared files (the SDC's period variable,
the ECO round's and views' make variables, and the macro clock script's re-estimate in a
branch that release 1.0 does not take). Those are shown to keep the databases by the release
build of the three releases, which has not run yet.
