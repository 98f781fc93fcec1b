#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a database or netlist."""

import argparse
import sys
from collections import Counter
from pathlib import Path

import checklib

NAME = "vt_mix"
SLVT_LIMIT_PCT = 35.0
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}


def masters_from_db(db, log):
    rows = checklib.run_openroad(checklib.SCRIPTS / "cell_masters.tcl", {"CHECK_DB": checklib.need_file(db)}, log)
    masters = {}
    for row in rows:
        if row[1] != "master" or len(row) != 7:
            raise checklib.CheckError(f"unexpected line from cell_masters.tcl: {' '.join(row)}")
        name, kind, count, width, height = row[2], row[3], int(row[4]), float(row[5]), float(row[6])
        masters[name] = (kind, count, width * height)
    return masters


def masters_from_netlist(path, top):
    modules = checklib.read_netlist(path)
    top = checklib.top_module(modules, top)
    counts = Counter()

    # flatten, counting each leaf cell once per instance of its parent
    def walk(module, weight, depth):
        if depth > 64:
            raise checklib.CheckError("module hierarchy deeper than 64 levels")
        for cell, _, _ in modules[module]["instances"]:
            if cell in modules:
                walk(cell, weight, depth + 1)
            else:
                counts[cell] += weight

    walk(top, 1, 0)
    sizes = checklib.lef_sizes()
    masters = {}
    for name, count in counts.items():
        if name not in sizes:
            raise checklib.CheckError(f"cell {name} is in no LEF of the kit")
        width, height = sizes[name]
        kind = "BLOCK" if checklib.MACRO_RE.match(name) else "CORE"
        masters[name] = (kind, count, width * height)
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="an .odb database or a structural Verilog netlist")
    parser.add_argument("--top", help="top module of a netlist (default: the one no other module uses)")
    args = parser.parse_args()

    design = Path(args.design)
    try:
        if design.suffix == ".odb":
            masters = masters_from_db(design, checklib.BUILD / "vt_mix" / (design.stem + ".log"))
        else:
            masters = masters_from_netlist(design, args.top)
    except checklib.CheckError as error:
        checklib.fail(NAME, error)

    cells = Counter()
    area = Counter()
    skipped = Counter()
    unknown = []
    for name, (kind, count, cell_area) in sorted(masters.items()):
        match = checklib.CELL_RE.match(name)
        if kind == "BLOCK" or checklib.MACRO_RE.match(name):
            skipped["macro"] += count
        elif kind in PHYSICAL_TYPES or checklib.PHYSICAL_RE.match(name):
            skipped["physical"] += count
        elif match:
            cells[match.group("vt")] += count
            area[match.group("vt")] += count * cell_area
        else:
            unknown.append(name)
    if unknown:
        checklib.fail(NAME, f"cells with no ASAP7 Vt suffix: {', '.join(unknown[:10])}")
    total = sum(cells.values())
    total_area = sum(area.values())
    if total == 0:
        checklib.fail(NAME, f"no standard cell in {design}")

    print(f"{NAME}: {design}")
    print(f"{'Vt':<6}{'cells':>9}{'share':>9}{'area um2':>12}{'share':>9}")
    for vt, label in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        print(f"{label:<6}{cells[vt]:>9}{100.0 * cells[vt] / total:>8.1f}%"
              f"{area[vt]:>12.1f}{100.0 * area[vt] / total_area:>8.1f}%")
    print(f"{'all':<6}{total:>9}{'':>9}{total_area:>12.1f}")
    print(f"not counted: {skipped['macro']} macros, {skipped['physical']} filler, tap and decap cells")

    share = 100.0 * cells["SL"] / total
    misses = []
    if share > SLVT_LIMIT_PCT:
        misses.append(f"SLVT is {share:.1f}% of the standard cells, above {SLVT_LIMIT_PCT:.0f}%")
    else:
        print(f"SLVT {share:.1f}% of the standard cells, limit {SLVT_LIMIT_PCT:.0f}%")
    return checklib.finish(NAME, misses)


if __name__ == "__main__":
    sys.exit(main())
