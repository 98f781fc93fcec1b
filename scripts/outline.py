#!/usr/bin/env python3
"""Outline and utilization of the placed design against the 1.5:1 outline and the 53% starting utilization."""

import argparse
import sys
from collections import Counter
from pathlib import Path

import checklib

NAME = "outline"
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
START_UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 1.0
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}


def classify(name, kind):
    if kind == "BLOCK" or checklib.MACRO_RE.match(name):
        return "macro"
    if kind in PHYSICAL_TYPES or checklib.PHYSICAL_RE.match(name):
        return "physical"
    if checklib.CELL_RE.match(name):
        return "standard"
    raise checklib.CheckError(f"cell {name} is neither a macro nor an ASAP7 standard cell")


def netlist_areas(path, top):
    modules = checklib.read_netlist(path)
    top = checklib.top_module(modules, top)
    counts = Counter()

    def walk(module, depth):
        if depth > 64:
            raise checklib.CheckError("module hierarchy deeper than 64 levels")
        for cell, _, _ in modules[module]["instances"]:
            if cell in modules:
                walk(cell, depth + 1)
            else:
                counts[cell] += 1

    walk(top, 0)
    sizes = checklib.lef_sizes()
    areas = Counter()
    for name, count in counts.items():
        if name not in sizes:
            raise checklib.CheckError(f"cell {name} of {path} is in no LEF of the kit")
        areas[classify(name, "")] += count * sizes[name][0] * sizes[name][1]
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("db", nargs="?", type=Path, default=checklib.RESULTS / "3_place.odb",
                        help="placed database (default: %(default)s)")
    parser.add_argument("--netlist", type=Path, default=None,
                        help="synthesized netlist for the starting utilization (default: 1_2_yosys.v beside the database)")
    parser.add_argument("--top", help="top module of the netlist")
    args = parser.parse_args()

    netlist = args.netlist or args.db.parent / "1_2_yosys.v"
    out = checklib.BUILD / NAME
    try:
        rows = checklib.run_openroad(checklib.SCRIPTS / "outline.tcl", {"CHECK_DB": checklib.need_file(args.db)},
                                     out / (args.db.stem + ".log"), threads=1)
        boxes = {}
        placed = Counter()
        unplaced = None
        for row in rows:
            if row[1] in ("die", "core") and len(row) == 6:
                boxes[row[1]] = [float(value) for value in row[2:]]
            elif row[1] == "master" and len(row) == 7:
                placed[classify(row[2], row[3])] += int(row[4]) * float(row[5]) * float(row[6])
            elif row[1] == "unplaced" and len(row) == 3:
                unplaced = int(row[2])
            else:
                raise checklib.CheckError(f"unexpected line from outline.tcl: {' '.join(row)}")
        if set(boxes) != {"die", "core"} or unplaced is None:
            raise checklib.CheckError(f"die, core or placement missing from {out}")
        synthesized = netlist_areas(netlist, args.top)
    except checklib.CheckError as error:
        checklib.fail(NAME, error)

    def size(box):
        width, height = box[2] - box[0], box[3] - box[1]
        return width, height, width * height, height / width if width > 0 else 0.0

    die_width, die_height, die_area, die_aspect = size(boxes["die"])
    core_width, core_height, core_area, core_aspect = size(boxes["core"])
    start = 100.0 * (synthesized["standard"] + placed["macro"]) / core_area
    placed_utilization = 100.0 * (placed["standard"] + placed["physical"] + placed["macro"]) / core_area
    free_utilization = 100.0 * (placed["standard"] + placed["physical"]) / (core_area - placed["macro"])

    print(f"{NAME}: {args.db}")
    print(f"{'':<6}{'width um':>10}{'height um':>11}{'area um2':>11}{'height/width':>14}")
    print(f"{'die':<6}{die_width:>10.3f}{die_height:>11.3f}{die_area:>11.1f}{die_aspect:>14.3f}")
    print(f"{'core':<6}{core_width:>10.3f}{core_height:>11.3f}{core_area:>11.1f}{core_aspect:>14.3f}")
    print(f"macros {placed['macro']:.1f} um2, placed standard cells {placed['standard']:.1f} um2, "
          f"taps and fill {placed['physical']:.1f} um2, synthesized standard cells {synthesized['standard']:.1f} um2")
    print(f"starting utilization (synthesized cells and macros over the core) {start:.1f}%, "
          f"target {START_UTILIZATION_PCT:.0f}%")
    print(f"placed utilization {placed_utilization:.1f}% of the core, {free_utilization:.1f}% of the area outside macros")

    misses = []
    if unplaced:
        misses.append(f"{unplaced} instances are not placed")
    if die_height <= die_width:
        misses.append(f"the long side is not west: die {die_width:.3f} wide, {die_height:.3f} high")
    if abs(die_aspect - ASPECT) > ASPECT_TOLERANCE * ASPECT:
        misses.append(f"die height/width {die_aspect:.3f}, target {ASPECT} within {100 * ASPECT_TOLERANCE:.0f}%")
    if abs(start - START_UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        misses.append(f"starting utilization {start:.1f}%, target {START_UTILIZATION_PCT:.0f}% "
                      f"within {UTILIZATION_TOLERANCE_PCT:.0f} point")
    return checklib.finish(NAME, misses)


if __name__ == "__main__":
    sys.exit(main())
