==============================
Own checks seen to fail once
==============================

Each of the block's own checks was run once on an input that must fail, to show that it can.
The commands run from the repository's root. Databases for the layout checks came from
ORFS's stock asap7 ``gcd`` example built in ``build/checks/gcd``, so that the failure does not
depend on the state of our own layout. ``G`` below is its results folder.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``scripts/vt_mix.py``
     - ``tests/checks/vt_mix_slvt_heavy.v``
     - ``SLVT is 50.0% of the standard cells, above 35%``
   * - ``scripts/clock_skew.py``
     - the ``gcd`` tree with one register's clock delayed by ``tests/checks/skew_late_register.tcl``
     - ``slow: skew 343.1 ps over 35 clock pins, limit 80 ps``
   * - ``scripts/stage_margins.py``
     - the ``gcd`` databases, whose setup slack is negative, with ``--sdc G/6_final.sdc``
       (the block's own SDC names ports that ``gcd`` lacks)
     - ``placed: setup WNS -699.6 ps, bar +117.6 ps`` and the same for the other two stages
   * - ``scripts/rc_correlation.py``
     - ``tests/checks/rc_tenfold_cap.tcl`` as the layer RC, on ``gcd`` with ``--sdc
       G/6_final.sdc``
     - ``mean arrival error 67.10%, limit 5%``
   * - ``scripts/rc_correlation.py``
     - ``tests/checks/rc_tenfold_cap.tcl`` as the layer RC, on P9's routed database with
       the committed SDC
     - ``mean arrival error 203.65%, limit 5%``
   * - ``scripts/scan_shift_sim.py``
     - ``tests/checks/scan_gated_chain.v``
     - ``scan_in[1]: 65 of 65 bits wrong``
   * - ``scripts/four_state_reset.py``
     - ``tests/checks/l1d_unreset_ready.sv``
     - ``lsu_req_ready is X``
   * - ``scripts/outline.py``
     - the ``gcd`` placement (square, 68%)
     - ``die height/width 1.000, target 1.5 within 1%``
   * - ``flow/check_floorplan.tcl``
     - a placed database with two pins swapped and one data macro turned to MY
     - ``lsu_req_ready where lsu_req_valid belongs``
   * - ``flow/check_floorplan.tcl``
     - ``MAX_ROUTING_LAYER=M8``
     - ``top signal routing layer M8 (M7)``
   * - ``scripts/hold_cells.py``
     - P8's placed database, which has no hold cells
     - ``no hold cells (instances named hold*) in the database``
   * - ``scripts/supply_pins.py``
     - release 1.0's supply pins (``tests/cases/supply_pins/l1d_release.lef``) with the first
       VDD strap moved 2 um east, made by ``tests/test_supply_pins.py``
     - ``pin VDD M9: shape (6.5020 2.1510 7.3020 218.1690) moved to (8.5020 2.1510 9.3020
       218.1690)``
   * - ``scripts/metal_rules.py``
     - release 1.3's flow rebuilt to the GDS (run P23, commit 32fba1e), and the small
       layouts drawn by ``tests/test_metal_rules.py`` (716 nm M7 and 708 nm M5 pads, M2 tip
       to tip at 25 nm and tip to side at 20 nm, M3 sides 16 nm apart with aligned ends,
       M3 corners 18 nm apart, M1 sides 16 nm apart, two 30 nm M1 pads 25 nm apart, a
       GDS with no M2, M4 ends on adjacent tracks 20 nm apart)
     - ``miss: M7.W.2: 1900 shapes over 640 nm, widest 716 nm``, the same for M5 (708 nm),
       and ``miss: M3.S.2: 398 gaps under 25 nm, narrowest 21.0 nm``; each small layout
       fails with its rule, and an M1 tip 20 nm from a side (M1.S.2, a rule that stock
       blocks break) and the M4 ends (M4.S.3, the same) are printed and not judged
   * - ``make views-check``
     - P8's views with one LEF pin moved 0.072 um, a GDS label removed, a sign-off
       figure shifted by 2 ps, or ``l1d_shift.sdc`` missing
     - the check named in ``views-check: FAIL:`` (layout, gds, signoff_timing), or the
       missing view

Every script also fails on a missing file, for example
``python3 scripts/outline.py build/checks/missing.odb`` prints
``outline: FAIL: missing file build/checks/missing.odb``.

Results on our own design, run P10 (the release build) unless stated:

* ``metal_rules`` passes on run P24's ECO GDS (release 1.4), read whole, with no judged place
  and 14,414 M1 and 19 M4.S.3 places under rules that stock blocks break (see run P24's record).
* ``four_state_reset`` passes on the RTL and on P10's final netlist (``make checks``, both).
* ``vt_mix`` passes. Every one of the 35,834 standard cells is LVT.
* ``scan_shift_sim`` passes on the routed netlist, with 8 chains of 871 or 872 and every bit
  right over 1,745 shift cycles at 10 ns.
* ``outline`` passes with a die of 146.880 x 220.320 um (1.500) and 53.7% at the start.
* ``rc_correlation`` passes with 1.23% mean and 6.24% worst error on the 200 worst setup
  endpoints for the flow's own estimate (``flow/parasitics.tcl``, fitted to P7), and 1.71%
  and 7.31% for a fresh fit to P10.
* ``clock_skew`` passes with 47.5 ps at SS and 39.4 ps at FF over 6,971 register and 16
  macro clock pins, against 80 ps (P8 57.7 ps, P7 83.8 ps, a miss).
* ``stage_margins`` passes with +134.0 ps placed, +64.2 ps after the clock tree and +53.1 ps
  routed and extracted, the same path and figure as sign-off's.
* ``make views-check`` passes. The LEF and GDS match the database, the Liberty arcs fit the
  port budgets, and the timing of the views is within 0.37 ps of sign-off's in both modes
  at both corners.
* ``hold_cells`` counts 1,668 hold cells on P9, whose routed database P10 repeats (P8 7,445),
  most of them on paths from input ports.
