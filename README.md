# Zumbrota-L1D

Zumbrota-L1D is the L1 data cache of one core of a 16-core server processor: 32 KB, 4 ways of
64 sets with 128-byte lines, virtually indexed and tagged, write-through with update on hit,
with a 20-entry translation buffer and a hardware walker of an inverted page table. It is one
flat block, `l1d`, with 12 SRAM macros (8 data, 4 tag), built for 850 MHz (1.176 ns) at the
SS corner of ASAP7 with OpenROAD-flow-scripts and the project's own floorplan, power grid,
clock and repair scripts.

![routed layout of run P14, release 1.1, with the 63 cells of the TLB_FLUSH change highlighted](runs/p14_release_1_1.png)

**State: release 1.0 (run P10) and release 1.1 (run P14, commit 552ea43) signed off; release 1.2, the 950 MHz grade, is not signed off (run P17).** The block has three releases.
Release 1.0 is the block as it was frozen and signed off. Release 1.1 adds the TLB_FLUSH
configuration select (0x18), which drops the translation buffer and the held fault without
the tag walk, as a functional ECO on release 1.0's routed database: a patch in `eco/` for
the RTL, testbench, reference model and directed cases, and a gate-level script that adds 63
cells to 1.0's database. The RTL of release 1.0 is frozen at commit a763ee8, and `make
signoff` still rebuilds it. The outline was fixed at RTL freeze at 1.5:1 from the
synthesized area (die 146.880 x 220.320 um, core 142.560 x 216.000 um, 53.7% at the start).

## Release 1.2, the 950 MHz grade (not signed off)

Release 1.2 is a faster grade of release 1.1's function for the faster part of the processor:
1.050 ns (952 MHz, sold as 950 MHz) at SS, built again from synthesis in `grade/` beside the
two 850 MHz releases, which stay as they are (run P15 rebuilt both with `SIGNOFF PASS` and
databases equal to P10's and P14's). Its outline, signal pins, pin order and supply straps are
release 1.1's. It differs from 1.1's build in a delay-mapped synthesis with SLVT cells for
repair, an RTL timing patch in which late inputs select last (`grade/late_inputs.patch`,
proved equal to 1.1's RTL by `make grade-proof` and by sign-off's rtl check), clock gates
cloned next to their registers, a 25 ps hold repair margin and a stronger power grid under
the same M9 pins (specification, The 950 MHz grade).

Its first routed run, P17 (release 1.0's power grid), met every stage margin but failed
sign-off on four items, which stand in `signoff/pending`. With the ECO round's new hold step
on the same database (P17e) sign-off gives `SIGNOFF OPEN l1d_950` (26 passed; open: ir,
slack, clocks, record):

- Hold at FF: -16.4 ps on 12 LSU input paths into the data macros' row address, which the
  patch made short, while the taller tree of the gate clones widened the clock difference
  that those paths must cover. Hold repair inserts nothing on them (RSZ-0066). The ECO round
  now puts a delay cell in front of each such pin, and run again on P17 (P17e) it left 4
  endpoints at -15.0 ps.
- Clock slew: 71 ps at TT on 8 flip-flops behind one gate clone (limit 60 ps).
- IR: 2.69% on VDD on release 1.0's grid against the grade's 2.3%. The grade's own grid
  (M8 fingers and stronger macro stacks, same M9 pins) gave 1.37% with sign-off's method on
  release 1.0's routed netlist at the grade's power, and its first run, P18, was stopped in
  detailed routing (record of run P18).
- record: no `runs/signoff.csv` row until it signs off.

No release build of the three releases has run yet. The grade's figures from P17:

| Target | Grade's specification | P17 | Source |
|---|---|---|---|
| Load and store hits, workload at 1.050 ns | 1000 and 1000 per kcycle | 1000 and 1000 | bench `test=workload` |
| Size | 48,000 planned, at most 72,000 | 30,621 after synthesis (27,973 without buffers and ties), 43,016 placed | `signoff` size |
| Setup WNS after placement | at least +105.0 ps | +120.4 ps (P16 trial before the patch: +58.6 ps) | `scripts/stage_margins.py` |
| Setup WNS after clock tree | at least +52.5 ps | +53.5 ps | `scripts/stage_margins.py` |
| Setup WNS routed, extracted | 0 or better | +2.7 ps at SS | `signoff` slack |
| Hold | 0 or better, FF and SS | **-16.4 ps at FF** (P17e: -15.0 ps on 4 endpoints), +15.1 ps at SS | `signoff` slack |
| Clock slew | 60 ps at TT | **71.0 ps** on 8 pins | `signoff` clocks |
| Skew | 80 ps | 46.5 ps at SS, 41.0 ps at FF | `scripts/clock_skew.py` |
| Vt mix | SLVT at most 35% | 1.8% (771 cells) | `scripts/vt_mix.py` |
| Static IR drop | 2.3% per rail | **2.69% VDD** on release 1.0's grid | `signoff` ir |
| Power | none | 104.8 mW on the workload at TT | `signoff` power |
| RC correlation | 5% mean, 10% worst | 1.54% and -5.51% (flow's estimate), 2.01% and +6.18% (fresh fit) | `scripts/rc_correlation.py` |
| Outline, pins | release 1.1's | equal (frozen: ports, pins, pin order, outline) | `signoff` frozen |
| DRC, LVS, routing | clean | pass, pass, 0 router violations | `signoff` drc, lvs, routing |
| Equivalence | the patched RTL equal to 1.1's | pass | `signoff` equiv, rtl, `make grade-proof` |
| Scan, four-state reset | 8 chains; no control output unknown | pass, pass (patched RTL and final netlist) | own scripts |

![routed layout of run P17, the 950 MHz grade](runs/p17_grade_routed.png)

## Release 1.1

Release 1.1 is commit 552ea43, built by run P14: `make signoff SIGNOFF_ARGS=--release
TLB_FLUSH_SIGNOFF_ARGS=--release` in a fresh clone, with an empty HOME and build folder, on 8
threads in 120 minutes. It gave `SIGNOFF PASS l1d` (release 1.0, databases equal to P10's
byte for byte) and `SIGNOFF PASS l1d_tlb_flush` (30 passed), every own check of both
releases passed (four-state reset on the patched RTL and the final netlist, scan shift through
every chain, Vt mix, skew, RC) and both sets of views read back, and make ended without error.
The change's route (`flow/eco_route.tcl`) converged in four rounds in 15 minutes on 8 threads
with 0 router violations. The frozen figures are 63 cells added, none removed, resized or
moved, and 159 nets rerouted (goals 63, 0, 0, 0 and at most 193). An earlier fresh clone of
commit 2fe9183 built the same databases byte for byte (record of run P14). What stays open:

- P8e2's case was not routed again with the new route, because P8's database was lost with
  the previous machine and a rebuild takes three hours.

## Release 1.0

Run P10 built release 1.0 from a fresh clone of commit 08ff44d, which was brought to commit
74dc796 while the clock tree step ran. Between the two only the RC correlation script and a
run record changed, and the flow does not read them. `make signoff` gave `SIGNOFF PASS l1d`
with the sign-off run given `--release` and `signoff/pending` empty, every own check passed,
and the hand-off views read back within 0.37 ps of sign-off. The flow's inputs are those of
run P9, and P10's databases and sign-off figures equal P9's (record of run P10). Run P12
rebuilt it from a fresh clone for release 1.1, with the same result and a database equal to
P10's byte for byte. The repository keeps no tags, so the releases are named here. What
stays open in release 1.0:

- Hold at FF is +7.1 ps, on an input with a minimum delay of 0 into the request queue.
- The flow's stock timing reports after the tree, at global route and at the end are not
  cited. The first two come before the project's repair in those steps, and the last times
  the flow's own extraction with the port budgets counted from the register chosen at the
  tree (record of run P9, Stock reports).
- Macro timing and power rest on typical-only models, so every figure through the macros,
  the IR drop and the power are estimates.

Two items that were open at release 1.0 are closed since. The ECO route now checks the
routed area for corner spacing against the wiring it holds and routes the nets at each new
marker again (record of run P11), and mutant 21 is caught by a directed case
(specification, Verification).

## Targets and results

Release 1.1's figures, from run P14, where they differ from release 1.0's. Every other row
of the table below passed again on release 1.1 in P14's sign-off and own checks, and its
figures there were not compared row by row.

| Target | Specification | Release 1.1 (P14) | Source |
|---|---|---|---|
| Load and store hits, workload | 1000 and 1000 per kcycle | 1000 and 1000 | bench `test=workload` |
| Size | about 48,000 cells | 31,433 after synthesis of the patched RTL, 63 cells added to 1.0's database | `signoff` size, frozen |
| Setup WNS routed, extracted | 0 or better | +27.7 ps at SS (`rst_n` through `tlb_flush_valid_19` to `u_translation.valid[19]`) | `signoff` slack |
| Hold | 0 or better, FF and SS | +6.5 ps at FF | `signoff` slack |
| ECO route | 0 router violations, 0 routing and DRC errors | 0, 0 and 0, 159 nets rerouted, 15 minutes on 8 threads | `signoff` routing, drc, frozen |
| Power | none | 88.5 mW on the workload at TT | `signoff` power |

These are release 1.0's figures, from run P10 (RTL of commit a763ee8) unless the source says
otherwise, and runs P12 and P14 repeated them.

| Target | Specification | Result | Source |
|---|---|---|---|
| Load hits, load-only stream | 1000 per kcycle | 1000 | bench `test=workload` |
| Store hits, store-only stream | 1000 per kcycle | 1000 | bench `test=workload` |
| 32-byte-stride stores | one per two cycles (specification) | 503 per kcycle | bench `test=streams` |
| Load-hit latency | at most 4 cycles | 3, or 4 behind a critical beat, asserted on every response | every bench run |
| Critical quadword latency | at most 3 cycles after the beat | 3, asserted | every bench run |
| Coverage | 90% lines and branches | 100% and 100% | `signoff` coverage |
| Mutants | 85% of all, 70% of control | 29 of 30 (96.7%), 19 of 20 (95%) | `signoff` mutants |
| Size | about 48,000 cells | 31,401 after synthesis (29,425 without buffers and ties), 6,971 registers, 35,834 placed | `signoff` size |
| Setup WNS after placement | at least +117.6 ps | +134.0 ps | `scripts/stage_margins.py` |
| Setup WNS after clock tree | at least +58.8 ps | +64.2 ps | `scripts/stage_margins.py` (flow session the same) |
| Setup WNS routed, extracted | 0 or better | +53.1 ps at SS (`u_queue.tc_addr[36]` to a reload entry's clock gate) | `signoff` slack, `scripts/stage_margins.py` the same |
| Hold | 0 or better, FF and SS | +7.1 ps at FF, +32.8 ps at SS | `signoff` slack |
| Slew, load | the kit's limits | none over | `signoff` electrical |
| Skew | 80 ps | 47.5 ps at SS, 39.4 ps at FF over 6,971 registers and 16 macro clock pins | `scripts/clock_skew.py` |
| Vt mix | SLVT at most 35% of cells | 0% (35,834 LVT cells) | `scripts/vt_mix.py` |
| Outline | 1.5:1, long side west, from 53% | die 146.880 x 220.320 um (1.500), core 142.560 x 216.000 um, 53.7% at the start, 56.1% placed | `scripts/outline.py`, `signoff` goals |
| Static IR drop | 3% per rail | 2.41% VDD, 1.88% VSS (16.9 and 13.1 mV of 21.0 mV at TT; macro power from the specification, an estimate) | `signoff` ir |
| Power | none | 88.5 mW on the workload at TT | `signoff` power |
| RC correlation | 5% mean, 10% worst, 200 worst endpoints | 1.23% and 6.24% with the flow's estimate (fitted to P7), 1.71% and 7.31% with a fresh fit | `scripts/rc_correlation.py` |
| DRC | no class beyond a stock block's | 0 errors | `signoff` drc |
| LVS, routing | clean | pass, 0 router violations | `signoff` lvs, routing |
| Scan | 8 chains, shift through each | 871 or 872 flops a chain, every bit right | `scripts/scan_shift_sim.py` |
| Four-state reset | no control output unknown after reset | pass on the RTL and the final netlist | `scripts/four_state_reset.py` |
| Views | read back by their tools, timing within 1 ps of sign-off | LEF and GDS match the 711 pins and the die, Liberty arcs fit the port budgets, timing within 0.37 ps at both corners in both modes | `make views-check` |

The planned size of 48,000 cells was an estimate. With `TLB_ENTRIES` at 20, the top of its
range and the value nearest the plan, synthesis gives 31,401 cells (4,369 um2 of standard
cells beside 12,172 um2 of macros), because the area-oriented mapping uses fewer and larger
complex gates. Nothing was added or removed to move the count. At 53% that area needs a core
of 31,209 um2. A die on steps of 4.32 x 6.48 um is exactly 1.5:1 with its core on the row and
track grids, and the nearest step gives a die of 146.880 x 220.320 um (32,361 um2) around a
core of 142.560 x 216.000 um (30,793 um2), 53.7% at the start. That outline is fixed in
`flow/config.mk` (specification, Floorplan).

The block is one level, so flat timing across a hierarchy does not apply, and `signoff` times
the whole block flat at every corner.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the block's SystemVerilog, one module per file, top `l1d` |
| `tb/` | the self-checking testbench and the project's own macro simulation models |
| `tests/cases/` | the directed cases and the finding each covers |
| `tests/formal/` | the request queue's proof harness |
| `model/` | the Python reference model and the Murphi models of the ordering rules |
| `doc/` | specification, interface, integration notes, layer RC and correlation report, stage-margin table and the design review table |
| `flow/` | technology set-up, constraints, ORFS settings and hooks, floorplan, power, scan, clock, ECO round and ECO route |
| `eco/` | release 1.1: the TLB_FLUSH patch, its gate-level script, make targets and the patched copy's design file |
| `grade/` | release 1.2, the 950 MHz grade: flow settings, RTL timing patch and its proof, power grid, gate clones, make targets and design file |
| `scripts/` | the block's own checks of what `signoff` does not measure |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the `signoff` command, which is the project's sign-off. Only its
`SIGNOFF PASS` signs the block off. It also uses OpenROAD-flow-scripts with OpenROAD and Yosys,
Verilator, Icarus Verilog, KLayout, SymbiYosys (`sby`) and the ASAP7 kit as installed on the machine, plus
`python3-pytest`, `xvfb`, `imagemagick` and `rumur` from Debian (`make deps` installs them).

## Test command

    make ci

This is what `.ci/run` calls. It runs signoff's `lock`, `design`, `bench`, `coverage` and
`mutants` checks of release 1.0, and `lock`, `design`, `bench` and `mutants` of release 1.1 on
the patched copy, the flow through global placement with its constraint and supply checks,
`signoff run --early` on the globally placed database, detailed placement, the floorplan and
scan check, the reference model's tests of both releases and the request queue's proof. For
the grade it runs `lock`, `design` and `bench` at 1.050 ns, its own flow through global
placement with the constraint and supply checks and `signoff run --early`, and the supply-pin
check's test. On
this machine it took 19 and 24 minutes on clean clones with an empty HOME, each with other
runs beside it.

## Other targets

| Target | What it does |
|---|---|
| `make signoff` | rebuilds release 1.0 from a clean checkout to GDS, runs the ECO round, then `signoff`, the own checks, the views and their read-back on the ECO round's database, and then does the same for release 1.1 (`make signoff-tlb-flush`); the grade is built beside them and signed off after them (`make signoff-grade`); a failed `signoff` run still gives every figure before make fails |
| `make signoff-tlb-flush` | release 1.1 on release 1.0's database: the TLB_FLUSH change (`make tlb-flush`), its sign-off with `signoff/l1d_tlb_flush.toml`, the own checks into `build/checks_tlb_flush` and the views into `build/views_tlb_flush` |
| `make tlb-flush` | applies `eco/tlb_flush.patch` to a copy in `build/tlb_flush`, synthesizes the patched RTL for the equivalence check, and makes the change on the ECO round's `6_final.odb` with `eco/tlb_flush.tcl` |
| `make grade` | release 1.2: the grade from synthesis to GDS and its ECO round, in `build/flow_950` (`make grade-synth`, `grade-floorplan`, `grade-place`, `grade-cts`, `grade-route` for single stages) |
| `make signoff-grade` | the grade's sign-off with `signoff/l1d_950.toml`, own checks at its period, views in `build/views_950` and the supply-pin check against release 1.1's LEF |
| `make grade-proof` | the grade's RTL proved register by register against release 1.1's, and seen to fail on a wrong copy |
| `make proofs` | the request queue's unbounded proof with sby, which must pass on the RTL and fail on mutant 21 |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `gds` | one stage of the flow, saving its database |
| `make eco` | the ECO round on the routed database: it repairs only what fails on extracted parasitics (slew, load, setup, hold, to the limits) and routes only the nets that it changed, or leaves the database as it is when nothing fails |
| `make checks` | Vt mix, skew, stage margins, RC correlation, scan shift, four-state reset on the RTL and on the final netlist, outline |
| `make views` | the hand-off views: GDS, LEF, Liberty at SS and FF, netlists, SPEF and one SDC per mode |
| `make views-check` | reads every view back with the tool that uses it and compares it with the database and the sign-off report |
| `make model` | the Murphi models (outside CI, about five minutes) |
| `make picture` | a layout picture of a database |
