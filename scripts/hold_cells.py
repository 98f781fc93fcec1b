#!/usr/bin/env python3
"""Hold cells by the pin that they delay and by the clock groups of launch and capture."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import checklib

NAME = "hold_cells"
FLOP_RE = re.compile(r"^(SDF[HL]x\d|DFF\w+)$")
GATE_RE = re.compile(r"^ICGx\w+$")

CLASSES = ["scan-in hop", "macro input", "output port", "functional D", "clock-gate enable", "other"]
RELATIONS = ["same leaf", "same group, other leaf", "root to gate", "gate to root", "gate to other gate",
             "input port to register", "register to output port"]


def plain(name):
    """Odb escapes bus brackets in instance names and STA does not."""
    return name.replace("\\", "")


def base_cell(master):
    match = checklib.CELL_RE.match(master)
    return match.group("base") if match else master


def read_rows(rows):
    clocks = {}
    holds = {}
    drivers = {}
    loads = defaultdict(list)
    launches = {}
    clock_loads = []
    reported = None
    for row in rows:
        tag = row[1]
        if tag == "clock" and len(row) == 5:
            clocks[plain(row[2])] = (plain(row[3]), row[4])
        elif tag == "clock_load" and len(row) == 5:
            clock_loads.append(plain(row[2]))
        elif tag == "hold" and len(row) == 4:
            holds[row[2]] = row[3]
        elif tag == "driver" and len(row) == 7:
            drivers[row[2]] = (row[3], plain(row[4]), row[5], row[6] == "1")
        elif tag == "load" and len(row) == 7:
            loads[row[2]].append((row[3], plain(row[4]), row[5], row[6] == "1"))
        elif tag == "launch" and len(row) == 7:
            launches[(row[2], plain(row[3]))] = (plain(row[4]), plain(row[5]), row[6])
        elif tag == "holds" and len(row) == 3:
            reported = int(row[2])
        elif tag == "macros":
            continue
        else:
            raise checklib.CheckError(f"unexpected line: {' '.join(row)}")
    if reported is None:
        raise checklib.CheckError("the hold cell count is missing from the session's output")
    if reported != len(holds):
        raise checklib.CheckError(f"{reported} hold cells counted but {len(holds)} listed")
    if not holds:
        raise checklib.CheckError("no hold cells (instances named hold*) in the database")
    if not clocks:
        raise checklib.CheckError("no clock sink found below port clk")
    return clocks, holds, drivers, loads, launches, clock_loads


def classify_load(kind, name, detail):
    """The class of one delayed pin, or CheckError where it fits none."""
    if kind == "port":
        if detail != "OUTPUT":
            raise checklib.CheckError(f"hold cell drives port {name} of direction {detail}")
        return "output port", "port"
    instance, _, pin = name.rpartition("/")
    base = base_cell(detail)
    if FLOP_RE.match(base):
        if pin == "SI":
            return "scan-in hop", "SI"
        if pin == "D":
            return "functional D", "D"
        if pin == "SE":
            return "other", "flop SE"
        raise checklib.CheckError(f"hold cell drives flop pin {name} ({detail})")
    if GATE_RE.match(base):
        if pin in ("ENA", "SE"):
            return "clock-gate enable", pin
        raise checklib.CheckError(f"hold cell drives clock gate pin {name} ({detail})")
    if checklib.MACRO_RE.match(detail):
        return "macro input", "macro"
    if checklib.CELL_RE.match(detail):
        return "other", f"{base}/{pin}"
    raise checklib.CheckError(f"hold cell drives {name} of unknown master {detail}")


def clock_of(clocks, pin):
    """Group and leaf net of the register that owns a start or end pin."""
    instance = pin.rpartition("/")[0]
    if instance not in clocks:
        raise checklib.CheckError(f"{pin} belongs to no register below port clk")
    return clocks[instance]


def relation(launch, capture):
    if launch is None and capture is None:
        raise checklib.CheckError("a path from an input port straight to an output port")
    if launch is None:
        return "input port to register"
    if capture is None:
        return "register to output port"
    (launch_group, launch_leaf), (capture_group, capture_leaf) = launch, capture
    if launch_leaf == capture_leaf:
        return "same leaf"
    if launch_group == capture_group:
        return "same group, other leaf"
    if launch_group == "root":
        return "root to gate"
    if capture_group == "root":
        return "gate to root"
    return "gate to other gate"


def driver_kind(kind, name, detail):
    if kind == "port":
        if detail != "INPUT":
            raise checklib.CheckError(f"hold cell driven by port {name} of direction {detail}")
        return "input port"
    if kind != "pin":
        raise checklib.CheckError(f"hold cell driver not found: {kind} {name}")
    base = base_cell(detail)
    if FLOP_RE.match(base):
        return "flop output"
    if checklib.MACRO_RE.match(detail):
        return "macro output"
    if GATE_RE.match(base):
        raise checklib.CheckError(f"hold cell driven by clock gate output {name}")
    return "logic output"


def table(title, columns, rows):
    widths = [max(len(str(row[i])) for row in rows + [columns]) for i in range(len(columns))]
    lines = [title, "", "| " + " | ".join(str(c).ljust(w) for c, w in zip(columns, widths)) + " |",
             "|" + "|".join("-" * (w + 2) for w in widths) + "|"]
    for row in rows:
        lines.append("| " + " | ".join(str(c).ljust(w) for c, w in zip(row, widths)) + " |")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("db", nargs="?", type=Path, help="database (default: 6_final.odb in the flow's results)")
    parser.add_argument("--sdc", type=Path, help="SDC (default: the one beside the database)")
    parser.add_argument("--parasitics", choices=["auto", "placement", "extracted"], default="placement",
                        help="parasitics for the early paths (default: placement estimates, which are enough to name "
                             "the launching register)")
    parser.add_argument("--rc", type=Path, help="layer RC for placement estimates (default: the flow's, else the platform's)")
    parser.add_argument("--corner", choices=["fast", "slow"], default="fast")
    parser.add_argument("--out", type=Path, help="folder for the session log and the table (default: build/checks/hold_cells)")
    args = parser.parse_args()

    db = args.db or checklib.RESULTS / "6_final.odb"
    out = args.out or checklib.BUILD / NAME
    out.mkdir(parents=True, exist_ok=True)
    kind = args.parasitics
    if kind == "auto":
        kind = "extracted" if db.name[:2] in ("5_", "6_") else "placement"

    try:
        checklib.need_file(db)
        parasitics = "spef:" + str(checklib.routed_spef(db)) if kind == "extracted" else "placement"
        env = checklib.design_env(db, args.corner, checklib.stage_sdc(db, args.sdc), parasitics, args.rc, propagated=True)
        log = out / f"{db.stem}.log"
        rows = checklib.run_openroad(checklib.SCRIPTS / "hold_cells.tcl", env, log, threads=1)
        clocks, holds, drivers, loads, launches, clock_loads = read_rows(rows)
        if clock_loads:
            raise checklib.CheckError(f"{len(clock_loads)} clock net loads are neither registers, gates nor "
                                      f"clock buffers, first {clock_loads[0]}")

        by_class = Counter()
        by_relation = Counter()
        by_both = Counter()
        details = Counter()
        by_driver = Counter()
        group_pairs = Counter()
        endpoints = defaultdict(set)
        through_repeaters = 0
        mixed = Counter()
        for hold in sorted(holds):
            if hold not in drivers:
                raise checklib.CheckError(f"no driver line for {hold}")
            if not loads[hold]:
                raise checklib.CheckError(f"{hold} delays no pin")
            by_driver[driver_kind(*drivers[hold][:3])] += 1
            classes = set()
            relations = set()
            for load_kind, name, detail, through in loads[hold]:
                load_class, detail_name = classify_load(load_kind, name, detail)
                classes.add(load_class)
                details[(load_class, detail_name)] += 1
                endpoints[load_class].add(name)
                through_repeaters += through
                launch_key = (hold, name)
                if launch_key not in launches:
                    raise checklib.CheckError(f"no early path found for {name} behind {hold}")
                start, end, _ = launches[launch_key]
                if start == "none":
                    raise checklib.CheckError(f"no constrained early path through {name} behind {hold}")
                launch = None if "/" not in start else clock_of(clocks, start)
                capture = None if "/" not in end else clock_of(clocks, end)
                if load_kind == "pin" and load_class != "other" and end != name:
                    raise checklib.CheckError(f"the early path to {name} ends at {end}")
                pair = relation(launch, capture)
                relations.add(pair)
                group_pairs[(launch[0] if launch else "input port", capture[0] if capture else "output port")] += 1
            hold_class = next(iter(classes)) if len(classes) == 1 else "mixed"
            if hold_class == "mixed":
                mixed[" + ".join(sorted(classes))] += 1
            hold_relation = next(iter(relations)) if len(relations) == 1 else "mixed"
            by_class[hold_class] += 1
            by_relation[hold_relation] += 1
            by_both[(hold_class, hold_relation)] += 1
    except checklib.CheckError as error:
        checklib.fail(NAME, error)

    total = len(holds)
    if sum(by_class.values()) != total or sum(by_relation.values()) != total:
        checklib.fail(NAME, "the class counts do not add up to the hold cells")

    classes = CLASSES + (["mixed"] if by_class["mixed"] else [])
    relations = RELATIONS + (["mixed"] if by_relation["mixed"] else [])
    masters = Counter(holds.values())
    text = [f"{NAME}: {db}, {total} hold cells ({', '.join(f'{n} {m}' for m, n in masters.most_common())}), "
            f"early paths at the {args.corner} corner on {kind} parasitics\n"]
    text.append(table("Hold cells by the pin that they delay", ["class", "hold cells", "share", "pins delayed"],
                      [[c, by_class[c], f"{100.0 * by_class[c] / total:.1f}%", len(endpoints[c])] for c in classes]
                      + [["total", total, "100.0%", sum(len(v) for v in endpoints.values())]]))
    text.append(table("Hold cells by launch and capture clock", ["relation", "hold cells", "share"],
                      [[r, by_relation[r], f"{100.0 * by_relation[r] / total:.1f}%"] for r in relations]))
    text.append(table("Hold cells by class and relation", ["class"] + relations,
                      [[c] + [by_both[(c, r)] for r in relations] for c in classes]))
    text.append(table("Drivers ahead of the hold cells", ["driver", "hold cells"],
                      [[d, n] for d, n in by_driver.most_common()]))
    text.append(table("Delayed pins by detail (a hold cell with several pins counts each)", ["class", "pin", "count"],
                      [[c, d, n] for (c, d), n in sorted(details.items())]))
    text.append(table("Most frequent launch and capture groups (per delayed pin)", ["launch group", "capture group", "count"],
                      [[a, b, n] for (a, b), n in group_pairs.most_common(15)]))
    if mixed:
        text.append(table("Hold cells that delay pins of several classes", ["classes", "hold cells"],
                          [[m, n] for m, n in mixed.most_common()]))
    text.append(f"{through_repeaters} delayed pins are reached through a repeater that is not a hold cell.\n")
    report = "\n".join(text)
    print(report)
    (out / f"{db.stem}_table.md").write_text(report)
    return checklib.finish(NAME, [])


if __name__ == "__main__":
    sys.exit(main())
