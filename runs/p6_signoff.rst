=====================================
P6 sign-off: the first whole run
=====================================

``signoff run signoff/l1d.toml -j 6`` judged run P6's routed database (commit db95da7) in
27 minutes. The verdict was ``SIGNOFF FAIL``: 25 checks passed, and ``structure``,
``electrical``, ``drc`` and ``record`` failed. Timing, power, IR drop, LVS, routing,
equivalence, gate-level simulation and the bench all passed.

==================================  =============================================================
Item                                Result
==================================  =============================================================
setup, func, SS                     +32.8 ps (``rst_n`` to ``u_datapath.lsu_rsp_data[14]``)
hold, func, FF                      +9.6 ps (``lsu_rsp_data[99]`` to a gathering-queue scan input)
hold, func, SS                      +28.9 ps
slew and capacitance                no pin over its limit at any corner
static IR drop                      2.32% VDD, 1.79% VSS (limit 3%), at ``u_tag_way2``
power, workload, TT                 88.4 mW (1.6 mW leakage, 4.1 mW clock)
routing                             0 opens, 0 shorts, 0 rule violations, nothing above M7
LVS                                 7 of 7 items
==================================  =============================================================

The checks that failed, with the causes found and the fixes that followed:

``structure``
   ``l2_req_addr[3:0]`` are constant low outputs. Every L2 request is for a whole quadword or
   line, so those bits are zero by the port's definition. They are now listed under
   ``[[allow]]`` with that reason.

``electrical``, ``port_buffers``
   The eight ``scan_out`` ports were driven straight from the last flip-flop of each chain.
   The flow buffers no constant output, and ``scan_out`` is tied low in the RTL, so the
   stitch found no port buffer to move. ``flow/scan_stitch.tcl`` now puts a BUFx2 at each
   such pin.

``drc``
   The deck found 1,999 ``V6.S.1-2-3`` and 1,596 ``V8.S.1-2`` markers (on 69 of the die's 345
   windows), all in the power grid's via stacks from the M2 rails and the macro pins to M9::

      fail rule/V6.S.1-2-3: 1999 of 'Min. spacing between V6 : 45nm' at (30.23, 69.93) ...
      fail rule/V8.S.1-2: 1596 of 'Min. spacing between V8 : 57.nm' at (31.51, 72.39) ...

   pdngen had packed the V6 cuts 34 nm apart and the V8 cuts 57 nm apart. Every stack now
   uses a 0.114 um cut pitch, which leaves 82 nm between V6 cuts and 74 nm between V8 cuts.

``record``
   ``runs/signoff.csv`` had no row yet. It is written by ``signoff run --record`` on the
   next complete run.

Not checked by this run: the project's own skew script read 97.5 ps at SS over the 6,987
register and macro clock pins (limit 80 ps). The registers alone spread over 42 ps, from
365.8 to 407.6 ps. The tag macro of way 0 arrived at 445.0 ps, 62 ps after the registers'
mean, behind a BUFx4 balancing buffer that drives both of its clock pins (50 fF, 91 ps),
and the data macros of ways 2 and 3 arrived up to 36 ps before the mean. The balancing
buffer of each macro is now sized to the registers' mean, after the tree and again at
global route.
