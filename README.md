# Zumbrota-L1D

Zumbrota-L1D is the L1 data cache of one core of a 16-core server processor: 32 KB, 4 ways of
64 sets with 128-byte lines, virtually indexed and tagged, write-through with update on hit,
with a 20-entry translation buffer and a hardware walker of an inverted page table. It is one
flat block, `l1d`, with 12 SRAM macros (8 data, 4 tag), built for 850 MHz (1.176 ns) at the
SS corner of ASAP7 with OpenROAD-flow-scripts and the project's own floorplan, power grid,
clock and repair scripts.

![routed layout, run P10](runs/p10_routed.png)

**State: signed off.** Run P10, one `make signoff` from a fresh clone beside the locked limits,
gave `SIGNOFF PASS l1d` with `signoff/pending` empty and the sign-off run given `--release`.
Every own check passed on its databases, the hand-off views read back within 0.37 ps of
sign-off's timing, and the make command ended without error. The RTL is frozen at commit
a763ee8, and a later RTL change needs a reason from a run report, a review finding or a
failing test. The outline was fixed at RTL freeze at 1.5:1 from the synthesized area (die
146.880 x 220.320 um, core 142.560 x 216.000 um, 53.7% at the start).

## Release 1.0

Release 1.0 is the commit that last changed this section. Run P10 built it from a fresh clone
of commit 08ff44d, which was brought to commit 74dc796 while the clock tree step ran. Between
the two only the RC correlation script and a run record changed, and the flow does not read
them. Later commits change only documents and run records. The flow's inputs are those of
run P9, and P10's databases and sign-off figures equal P9's (record of run P10). The
repository keeps no tags, so the release is named here. What stays open:

- The ECO round had nothing to repair on P9 or P10. When it does have to route new wires,
  the router does not check corner spacing against the wiring it holds fixed, and on P8
  sign-off found four such errors beside the new wires (record of the closure work on P8).
- Hold at FF is +7.1 ps, on an input with a minimum delay of 0 into the request queue.
- One mutant of the request queue's room test survives and is not proved equivalent
  (specification, Verification).
- The flow's stock timing reports after the tree, at global route and at the end are not
  cited. The first two come before the project's repair in those steps, and the last times
  the flow's own extraction with the port budgets counted from the register chosen at the
  tree (record of run P9, Stock reports).
- Macro timing and power rest on typical-only models, so every figure through the macros,
  the IR drop and the power are estimates.

## Targets and results

Figures come from run P10 (RTL of commit a763ee8) unless the source says otherwise.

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
| `model/` | the Python reference model and the Murphi models of the ordering rules |
| `doc/` | specification, interface, integration notes, layer RC and correlation report, stage-margin table and the design review table |
| `flow/` | technology set-up, constraints, ORFS settings and hooks, floorplan, power, scan, clock, ECO |
| `scripts/` | the block's own checks of what `signoff` does not measure |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the `signoff` command, which is the project's sign-off. Only its
`SIGNOFF PASS` signs the block off. It also uses OpenROAD-flow-scripts with OpenROAD and Yosys,
Verilator, Icarus Verilog, KLayout and the ASAP7 kit as installed on the machine, plus
`python3-pytest`, `xvfb`, `imagemagick` and `rumur` from Debian (`make deps` installs them).

## Test command

    make ci

This is what `.ci/run` calls. It runs signoff's `lock`, `design`, `bench`, `coverage` and
`mutants` checks, the flow through global placement with its constraint and supply checks,
`signoff run --early` on the globally placed database, detailed placement, the floorplan and scan check, and the reference
model's tests.

## Other targets

| Target | What it does |
|---|---|
| `make signoff` | rebuilds the block from a clean checkout to GDS, runs the ECO round, then `signoff`, the own checks, the views and their read-back on the ECO round's database; a failed `signoff` run still gives every figure before make fails |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `gds` | one stage of the flow, saving its database |
| `make eco` | the ECO round on the routed database: it repairs only what fails on extracted parasitics (slew, load, setup, hold, to the limits) and routes only the nets that it changed, or leaves the database as it is when nothing fails |
| `make checks` | Vt mix, skew, stage margins, RC correlation, scan shift, four-state reset on the RTL and on the final netlist, outline |
| `make views` | the hand-off views: GDS, LEF, Liberty at SS and FF, netlists, SPEF and one SDC per mode |
| `make views-check` | reads every view back with the tool that uses it and compares it with the database and the sign-off report |
| `make model` | the Murphi models (outside CI, about five minutes) |
| `make picture` | a layout picture of a database |
