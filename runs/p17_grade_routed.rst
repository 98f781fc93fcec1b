==========================================================
P17: the 950 MHz grade routed, with the RTL patch and clones
==========================================================

The grade's first whole run: ``make grade`` at commit 60be8e4, on 7 threads, from 22:08 to
00:42, then ``make signoff-grade``. It carries the late-input patch (``grade/late_inputs.patch``) and
clock gate clones of at most 24 registers, on release 1.0's power grid.

The stage margins at 1,050 ps (``scripts/stage_margins.py --period-ps 1050``):

===================  ===========  ==========  ==========================================================
Stage                WNS (ps)     Bar (ps)    Worst path
===================  ===========  ==========  ==========================================================
placed               +120.4       +105.0      ``l2_ret_id[0]`` to ``u_reload.complete`` (P16: +58.6)
clock tree           +53.5        +52.5       ``lsu_req_addr[51]`` to ``u_translation.matched[5]``
global route         +39.2        n/a         flow session after its repair, hold -31.9 ps
routed, extracted    +2.7         0           sign-off's SS figure, the same in the script
===================  ===========  ==========  ==========================================================

Every class holds its placement bar with the patch (P16 had the input class at +58.6 ps). The
tree stage meets its bar by 1.0 ps on the translation buffer's page compare, an input that is
compared as it arrives and has nothing to precompute. That path also carries a hold delay
cell (50 ps at SS) that hold repair put on the input, which is the next finding.

Sign-off (``signoff run signoff/l1d_950.toml -D results=...eco``)::

   SIGNOFF FAIL l1d_950 (not signed off): 25 passed; failed: power, ir, slack, clocks, record
   fail hold/func/FF: -0.016412 ns (at least 0), lsu_req_valid to u_data_way0_bank0.u_ram/addr_in[1]; 12 of 15932 endpoints miss
   fail slew/func/TT: 71.022 ps (at most 60), u_translation.entry[10].rpn_q[0]$_DFF_P_/CLK; 8 of 6971 pins over
   error run: power.workload is plusargs, or one of the bench's runs: test=workload,period_ns=1.050, ...

Passed: lock, placement, grid, size (27,973 cells, at most 72,000), structure, coverage,
bench, parasitics, electrical, macros, crossings, corners, equiv, design, frozen (outline,
ports, pins and pin order equal release 1.1's), lvs, routing, exceptions, constrained, sdc,
gatesim, rtl (the grade's synthesis of the patched RTL proved against release 1.1's RTL),
drc and mutants. Setup at SS is +2.7 ps.

- Hold at FF misses by 16.4 ps on 12 endpoints, LSU inputs into the data macros' row
  address. The patch made the late inputs short on purpose, and an input's minimum delay
  is 0, so these paths now need the macros' 50 ps of hold in added delay. Hold repair at
  global route stopped at -31.9 ps (RSZ-0064) and the ECO round at -14.4 ps (RSZ-0066).
  Why the repair stops there has not been traced yet. The request queue's input
  registers (-31.1 ps before the ECO round) are the other group. At global route their
  clone's clock came 44 ps after the reference register's at FF.

  Sign-off's worst hold path shows where the time goes. The input counts from the
  reference register, ``u_gather_queue.entry[5].addr_q[12]``, whose early clock arrives at
  294.8 ps at FF, and the macro's late clock arrives at 335.8 ps. The path itself is 82.6
  ps (input buffer, an AND3 and the patch's inverter and AO22), against 41.0 ps of clock
  difference, 8 ps of uncertainty and the macro's 50 ps hold. With a mean insertion of
  338 ps at FF, against 247 ps in release 1.0, the 5% derates alone put about 34 ps
  between two registers' clocks that share only the root, so the taller tree of the
  clones costs hold on every input path.
- Eight flip-flops of translation buffer entry 10 see a 71 ps clock slew at TT, above
  ASAP7's 60 ps. They sit behind one gate clone.
- The power and IR checks did not run, because the workload's run name now carries the
  grade's period. The configuration names it since, and the two checks were run again on
  this database alone (below).
- record fails because the grade has no row in ``runs/signoff.csv`` yet.

Power and IR, run again with the workload named (``--only power,ir``)::

   figures: power_mw=104.84
   fail drop/VDD: 2.6919 % (at most 2.3), 18.8 mV at u_tag_way3.u_ram (53.482, 67.92)

VSS passed. On release 1.0's grid the grade drops 2.69% on VDD, as the plan expected, which
is what the new grid (P18) is for.

The block's own checks: four-state reset on the patched RTL and on the final netlist, scan
shift through 8 chains (1,745 shift cycles), Vt mix (SLVT 771 cells, 1.8%), skew (46.5 ps at
SS, 41.0 ps at FF, over 6,971 registers and 16 macro clock pins) and RC correlation (2.01%
mean and +6.18% worst with a fresh fit, 1.54% and -5.51% with the flow's estimate) passed.
The clock's mean insertion is 539 ps at SS, against 394 ps in release 1.0, from 330 gates
and their balancing buffers.

.. image:: p17_grade_routed.png
   :width: 400

Detailed routing took 103 minutes on 7 threads with other runs beside it (12,592 markers
after the first pass, then 1,639, 1,045, 37, 4, 4 and 0). The ECO round repaired hold on 6
cells and routed 12 nets in two rounds with 0 markers left.

The first finish step of this run was stopped. The grade's power grid was merged into
``grade/config.mk`` while the run was routing, and the flow's make then took the new grid
script as a reason to rebuild from the floorplan. The routed database and every stage before
it were kept, and the finish and ECO steps were run again on them with ``do-finish``.

Afterwards, in a scratch session on P17's final database with both corners and its SPEF,
``repair_timing -hold -hold_margin 0 -setup_margin 0`` found 13 endpoints and inserted
nothing (RSZ-0066), though the setup slack through the worst of them is +164.4 ps. An
HB2xp67 put in front of each of the 13 pins by ``insert_buffer -load_pins`` cleared them
(worst hold +7.3 ps at FF). That session then estimated every net from placement, so its
setup figure was not judged. The ECO round needs that step for the endpoints that hold
repair leaves, with the new cells' setup timed on extracted parasitics.

P17e: the ECO round was then given that step (commit 10f7959: a delay cell, HB1xp67, in front
of each endpoint that hold repair leaves, where setup through the pin has 100 ps to spare)
and run again on P17's routed database, with the whole sign-off after it. It put 11 delay
cells in, routed 41 nets in two rounds with no new marker, and sign-off gave::

   fail hold/func/FF: -0.014968 ns (at least 0), lsu_req_valid to u_data_way0_bank0.u_ram/addr_in[4]; 4 of 15932 endpoints miss
   fail slew/func/TT: 71.022 ps (at most 60), u_translation.entry[10].rpn_q[0]$_DFF_P_/CLK; 8 of 6971 pins over
   fail drop/VDD: 2.6919 % (at most 2.3), 18.8 mV at u_tag_way3.u_ram (53.482, 67.92)

Hold misses fell from 12 endpoints to 4, and every other check passed again. The worst of
the four got no delay cell (its path in sign-off's report has none), so either its setup
through the pin was under the 100 ps bar or the round's own timing did not see it fail. The
step does not yet say which pins it passed over.

Next, in the run with the new grid (P18, started at 00:10): hold at FF on the input paths,
the taller clock tree and the clone's clock slew are the open items.
