# Zumbrota-L1D

Zumbrota-L1D is the L1 data cache of one core of a 16-core server processor: 32 KB, 4 ways of
64 sets with 128-byte lines, virtually indexed and tagged, write-through with update on hit,
with a 20-entry translation buffer and a hardware walker of an inverted page table. It is one
flat block, `l1d`, with 12 SRAM macros (8 data, 4 tag), built for 850 MHz (1.176 ns) at the
SS corner of ASAP7 with OpenROAD-flow-scripts and the project's own floorplan, power grid,
clock and repair scripts.

![routed layout of run P24, release 1.4](runs/p24_release_1_4.png)

**State: release 1.4 is signed off: `SIGNOFF PASS l1d` (28 checks, and 29 with `--release`), run P24, a `make signoff` from a fresh clone of commit 6116475, with every own check (among them the whole-die metal check), the views and the supply pins passing and nothing pending for `l1d`. Release 1.4 is release 1.3 with the power grid's pads redrawn to the metal width and short-edge spacing rules, which release 1.3 breaks in places that sign-off's DRC does not read (run P23). Releases 1.0 (run P10) and 1.1 (run P14) are also signed off and carry the two faults that 1.3 repairs.**

## Releases

| Release | Function | Built by | Sign-off | Faults W1, W2 |
|---|---|---|---|---|
| 1.0 | the block as frozen (RTL of commit a763ee8) | run P10, commit 74dc796 | `SIGNOFF PASS l1d` | both |
| 1.1 | 1.0 with the TLB_FLUSH configuration select, a functional ECO on 1.0's database | run P14, commit 552ea43 | `SIGNOFF PASS l1d_tlb_flush` | both |
| 1.2 | the 950 MHz grade of 1.1, deferred | runs P16 to P18, not signed off | `SIGNOFF OPEN l1d_950` (run P17e) | both |
| 1.3 | 1.1's function with W1 and W2 repaired, laid out anew from synthesis | run P22, commit 7781a84 | `SIGNOFF PASS l1d`; breaks M5.W.2, M7.W.2 and M3.S.2 outside what sign-off reads (run P23) | repaired |
| 1.4 | 1.3's function; macro stacks 4 cuts wide and rail stacks' M3 pads 38 nm tall | run P24, commit 6116475 | `SIGNOFF PASS l1d`, own metal check clean | repaired |

Releases 1.0 and 1.1 carry two faults of the request order (design review, W1 and W2):

- W1: a walk can read a page table entry before the write of an older store to it that is
  still waiting in the request queue (for its line's reload, a full gathering queue or write
  buffer, its own walk, or an older waiting request). The walk then buffers a stale
  translation or holds a stale fault, so a store can pass a page that the tables already
  made read-only.
- W2: a load hit waits behind any older waiting request to its line, so it can take 19 to
  over 300 cycles against the 4 of the specification.

Release 1.3 repairs both in one RTL change: a request that would start a walk waits while
any older request waits, and a hit waits only for an older waiting store to its own quadword
(specification, Decision point, and Translation and the walker). Its RTL is release 1.1's
with the TLB_FLUSH patch folded into the source tree, and `make signoff` builds it from
synthesis with the same floorplan, pin, grid, clock and repair scripts as release 1.0.
Its outline, signal pins and pin order come from the same scripts, and its supply pins are
checked against release 1.0's LEF (`make check-supply-pins`), so it drops into the same
slots of the chip in place of 1.0 or 1.1, with its own timing views.

The scripts that built releases 1.1 and 1.2 stay in the tree outside the build and CI: the
TLB_FLUSH ECO (`eco/`, `signoff/l1d_tlb_flush.toml`), which the new layout no longer needs,
and the 950 MHz grade (`grade/`, `signoff/l1d_950.toml`), whose work is deferred. Both run at
commit e2859b9, where `make signoff` builds releases 1.0 and 1.1 and the grade.

## Targets and results

Release 1.4's figures, from run P24 (sign-off run with `--record` on the ECO rounds'
database, and the own checks of the same `make signoff`).

| Target | Specification | Release 1.4 (P24) | Source |
|---|---|---|---|
| Load and store hits, workload | 1000 and 1000 per kcycle | 1000 and 1000 | bench `test=workload` |
| 32-byte-stride stores | one per two cycles (specification) | 503 per kcycle | bench `test=streams` |
| Load-hit latency | at most 4 cycles | 3, or 4 behind a critical beat, on every hit, except a load of a quadword that an older waiting store writes, which waits for that store (counted apart in each run, worst 294 cycles, in `test=pipeline`) | every bench run |
| Critical quadword latency | at most 3 cycles after the beat | 3, asserted | every bench run |
| Coverage | 90% lines and branches | pass | `signoff` coverage |
| Mutants | 85% of all, 70% of control | 29 of 30 (96.7%), 19 of 20 (95%); survivors 28 and 103, both equivalent at the ports (specification, Verification) | `signoff` mutants, run P24 |
| Size | about 48,000 cells | 31,792 after synthesis | `signoff` size |
| Setup WNS after placement | at least +117.6 ps | +147.7 ps | `scripts/stage_margins.py` |
| Setup WNS after clock tree | at least +58.8 ps | +64.2 ps | `scripts/stage_margins.py` |
| Setup WNS routed, extracted | 0 or better | +62.0 ps at SS | `signoff` slack |
| Hold | 0 or better, FF and SS | +2.1 ps at FF | `signoff` slack |
| Clock slew | 60 ps at TT | 51.3 ps after the ECO rounds split one leaf net | `signoff` clocks |
| Skew | 80 ps | 52.0 ps at SS, 38.3 ps at FF | `scripts/clock_skew.py` |
| Vt mix | SLVT at most 35% of cells | 0% (36,625 LVT cells) | `scripts/vt_mix.py` |
| Outline | 1.5:1, long side west, from 53% | die 146.880 x 220.320 um, core 142.560 x 216.000 um, 53.8% at the start, 56.3% placed | `scripts/outline.py` |
| Supply pins | release 1.0's | 26 shapes as in release 1.0's LEF | `scripts/supply_pins.py` |
| Static IR drop | 3% per rail | pass (macro power from the specification, an estimate) | `signoff` ir |
| Power | none | 88.9 mW (88.86) on the workload at TT | `signoff` power |
| RC correlation | 5% mean, 10% worst, 200 worst endpoints | 1.37% and +4.48% with the flow's estimate, 2.32% and +5.55% with a fresh fit | `scripts/rc_correlation.py` |
| DRC, LVS, routing | clean | pass, pass, 0 router violations | `signoff` drc, lvs, routing |
| Metal width and short-edge spacing, whole die | M4 to M7 W.2 and S.3, M1 to M3 S.1 to S.6 (ASAP7 design rule manual) | 0 places judged (P23, release 1.3's flow: 1,900 M5.W.2, 1,900 M7.W.2, 398 M3.S.2); 14,414 M1 and 19 M4.S.3 places in rules that stock blocks break, not judged | `scripts/metal_rules.py` |
| Scan, four-state reset | 8 chains; no control output unknown | pass, pass (RTL and final netlist) | own scripts |
| Views | read back by their tools, timing within 1 ps of sign-off | pass | `make views-check` |

Release 1.0's figures are in its run records (P10, P15), and release 1.1's in P14's.
The planned size of 48,000 cells was an estimate: with `TLB_ENTRIES` at 20, the top of its
range, synthesis gives about 31,800 cells, and nothing was added to move the count. The block
is one level, so flat timing across a hierarchy does not apply.

## What is open

- Hold at FF is +2.1 ps (release 1.3: +7.1 ps), the ECO rounds' last hold repair leaving
  +2.4 ps on their own reading. The tree-stage setup is 5.4 ps above its bar (+64.2 ps
  against +58.8 ps).
- Sign-off's DRC reads 69 of the die's 345 windows of 10 um, and its deck drops the M1 to
  M3 spacing rules by edge length wherever a marker touches an edge of the length class
  that the rule leaves out. `scripts/metal_rules.py` stands in for M4 to M7 W.2 and S.3 and
  for M1 to M3 S.1 to S.6 over the whole die.
- M1 has 14,414 places under the spacing of M1.S.2, S.4, S.5 and S.6 (narrowest 18 nm
  against 25), where the V1 landing pads jut out of the cells' pins. The cells alone have
  none, and ORFS's stock `gcd` shows the same rules at the same narrowest gaps. These are
  rules that sign-off lists as broken by stock blocks, so neither it nor the own check
  judges them. M1.S.1 and M1.S.3 have no place.
- M4 has 19 places where wire ends on adjacent tracks are under 40 nm apart along the
  track (M4.S.3, closest 22 nm), and M5 to M7 none. The deck's markers over the whole die
  fall on the same 19 places. Sign-off lists the rule as broken by stock blocks, so it is
  counted and not judged. The flow's M2 to V9 deck sections, run whole on P24's GDS, gave
  markers only in such rules, among them M4.S.5 (1,694), M5.S.5 (302) and M4.S.4 (10), as
  in run P24's record.
- The wait for a full array write buffer has no case among the walk cases (design review,
  W1); the mend covers every wait reason alike.
- Macro timing and power rest on typical-only models, so every figure through the macros,
  the IR drop and the power are estimates.
- The 950 MHz grade is deferred (specification, The 950 MHz grade).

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
| `eco/` | release 1.1's TLB_FLUSH ECO (patch, gate-level script, make targets, design file), outside the build; it runs at commit e2859b9 |
| `grade/` | release 1.2, the 950 MHz grade (flow settings, RTL timing patch and its proof, power grid, gate clones, make targets), outside the build; it runs at commit e2859b9 |
| `scripts/` | the block's own checks of what `signoff` does not measure |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the `signoff` command, which is the project's sign-off. Only its
`SIGNOFF PASS` signs the block off. It also uses OpenROAD-flow-scripts with OpenROAD and Yosys,
Verilator, Icarus Verilog, KLayout, SymbiYosys (`sby`) and the ASAP7 kit as installed on the machine, plus
`python3-pytest`, `xvfb`, `imagemagick` and `rumur` from Debian (`make deps` installs them).

`signoff`'s DRC does not read the whole die and misses gaps at short edges (see What is
open), so `make check-metal` (`scripts/metal_rules.py`, part of `make checks` and of
`make signoff`) measures metal width and short-edge spacing over the whole GDS.

## Test command

    make ci

This is what `.ci/run` calls. It runs signoff's `lock`, `design`, `bench`, `coverage` and
`mutants` checks, the flow through global placement with its constraint and supply checks,
`signoff run --early` on the globally placed database, detailed placement, the floorplan and
scan check, the reference model's tests, the tests of the supply-pin and metal checks, and the request queue's
proof. On this machine it took 10 minutes on a clean clone of commit 7a82f83 with an empty
HOME and the Debian packages already installed.

## Other targets

| Target | What it does |
|---|---|
| `make signoff` | builds the block from a clean checkout to GDS, runs the ECO rounds, then `signoff`, the own checks, the views and their read-back and the supply-pin check on the ECO rounds' database; a failed `signoff` run still gives every figure before make fails |
| `make proofs` | the request queue's unbounded proof with sby, which must pass on the RTL and fail on mutant 21 |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `gds` | one stage of the flow, saving its database |
| `make eco` | ECO rounds on the routed database: each repairs only what fails on extracted parasitics (slew, load, setup, hold, to the limits, and register clock pin slew at TT, by splitting the leaf net) and routes only the nets that it changed; the rounds end with one that finds nothing to repair |
| `make checks` | Vt mix, skew, stage margins, RC correlation, scan shift, four-state reset on the RTL and on the final netlist, outline |
| `make views` | the hand-off views: GDS, LEF, Liberty at SS and FF, netlists, SPEF and one SDC per mode |
| `make views-check` | reads every view back with the tool that uses it and compares it with the database and the sign-off report |
| `make model` | the Murphi models (outside CI, about five minutes) |
| `make picture` | a layout picture of a database |
