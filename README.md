# Zumbrota-L1D

Zumbrota-L1D is the L1 data cache of one core of a 16-core server processor: 32 KB, 4 ways of
64 sets with 128-byte lines, virtually indexed and tagged, write-through with update on hit,
with a 20-entry translation buffer and a hardware walker of an inverted page table. It is one
flat block, `l1d`, with 12 SRAM macros (8 data, 4 tag), built for 850 MHz (1.176 ns) at the
SS corner of ASAP7 with OpenROAD-flow-scripts and the project's own floorplan, power grid,
clock and repair scripts.

![placed layout of the frozen RTL, run P4](runs/p4_placed.png)

**State: not signed off.** The RTL is frozen at commit a763ee8, and a later RTL change needs a
reason from a run report, a review finding or a failing test. The frozen RTL has been placed
with the placement margin met (run P4), its clock tree built with the clock-tree margin met and
routed to GDS with no router markers (run P6). The first whole `signoff run` is the next
work, so no sign-off verdict exists yet and `signoff/pending`
has no rows. Every target that is not met or
not yet measured says so in the table below.

## Targets and results

| Target | Specification | Result | Source |
|---|---|---|---|
| Load hits, load-only stream | 1000 per kcycle | 1000 | bench `test=workload`, commit a763ee8 |
| Store hits, store-only stream | 1000 per kcycle | 1000 | bench `test=workload`, commit a763ee8 |
| 32-byte-stride stores | one per two cycles (specification) | 503 per kcycle | bench `test=streams`, commit a763ee8 |
| Load-hit latency | at most 4 cycles | 3, or 4 behind a critical beat, asserted on every response | every bench run |
| Critical quadword latency | at most 3 cycles after the beat | 3, asserted | every bench run |
| Coverage | 90% lines and branches | 100% and 100% | `signoff --only coverage`, commit a763ee8 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | `signoff --only mutants`, commit 3ece201 |
| Size | about 48,000 cells | 31,401 after synthesis (29,425 without buffers and ties), 6,971 registers | `signoff --only size` on run P4 |
| Setup WNS after placement | at least +117.6 ps | +127.1 ps | run P4, frozen RTL |
| Setup WNS after clock tree | at least +58.8 ps | +64.2 ps (flow session; own stage check not run yet) | run P5 |
| Setup WNS routed, extracted | 0 or better | +40.9 ps, hold +5.5 ps (ORFS final report, not sign-off) | run P6 |
| Hold at FF | 0 or better | +14.1 ps after the tree, +14.7 ps at global route (flow session); not yet at sign-off | run P5 |
| Skew | 80 ps | 71 ps arrival spread after the tree (flow session); `scripts/clock_skew.py` read 99.9 ps on a pre-freeze tree | runs P5 and own_checks |
| Vt mix | SLVT at most 35% of cells | 0% (32,428 LVT cells) | `scripts/vt_mix.py` on run P4 |
| Outline | 1.5:1, long side west, from 53% | core 144.288 x 216.000 um (1.497), die 148.608 x 220.320 um (1.483, a miss) | `scripts/outline.py` on run P4 |
| Static IR drop | 3% per rail | not run yet | |
| RC correlation | 5% mean, 10% worst | not run yet | |

The planned size of 48,000 cells was an estimate. With `TLB_ENTRIES` at 20, the top of its
range and the value nearest the plan, synthesis gives 31,401 cells (4,369 um2 of standard
cells beside 12,172 um2 of macros), because the area-oriented mapping uses fewer and larger
complex gates. Nothing was added or removed to move the count. At the starting utilization
of 53% this gives a core of 144.288 x 216.000 um (31,166 um2, 53.1% at the start, 55.4%
placed). The die adds a 2.16 um margin on each side, 148.608 x 220.320 um, and that makes the
die's ratio 1.483 where the specification asks for 1.5; the floorplan script will size the die
itself at 1.5:1.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the block's SystemVerilog, one module per file, top `l1d` |
| `tb/` | the self-checking testbench and the project's own macro simulation models |
| `tests/cases/` | the directed cases and the finding each covers |
| `model/` | the Python reference model and the Murphi models of the ordering rules |
| `doc/` | specification, interface, integration notes and the design review table |
| `flow/` | technology set-up, constraints, ORFS settings and hooks, floorplan, power, scan, clock, ECO |
| `scripts/` | the block's own checks of what `signoff` does not measure |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the `signoff` command, which is the project's sign-off: only its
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
| `make signoff` | rebuilds the block from a clean checkout to GDS, runs `signoff` and the own checks |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `gds` | one stage of the flow, saving its database |
| `make eco` | the scripted ECO round on the routed database |
| `make checks` | Vt mix, skew, stage margins, RC correlation, scan shift, four-state reset, outline |
| `make model` | the Murphi models (outside CI, about five minutes) |
| `make picture` | a layout picture of a database |
