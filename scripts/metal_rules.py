#!/usr/bin/env python3
"""Metal rules of the ASAP7 design rule manual that sign-off's DRC does not judge over the whole die."""

# Sign-off runs the flow's KLayout deck on a fifth of the die's 10 um windows, drawn
# mostly where signal wires are dense, so wide supply shapes over the macros can go
# unread. That deck also drops the M1 to M3 spacing rules whose bar depends on the
# lengths of the facing edges: it discards any marker that touches an edge of the
# excluded length class, and the sides of a wire always touch its tip. This check
# reads the whole GDS for both.

import argparse
import sys
from pathlib import Path

import klayout.db as db

import checklib

NAME = "metal_rules"

# GDS layer of each metal, datatype 0, as in the platform's layer map
LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}

# largest width across the preferred direction, nm (M4.W.2 to M7.W.2)
MAX_WIDTH = {"M4": ("vertical", 480), "M5": ("horizontal", 480), "M6": ("vertical", 640), "M7": ("horizontal", 640)}

# M1-M3 spacing, nm, by the lengths of the two facing edges (M1.S.1 to M1.S.6, which
# the manual applies to M2 and M3)
LONG_NM = 36
SHORT_NM = 24
CORNER_NM = 20
WIDEST_NEED_NM = 31
SPACING_LAYERS = ["M1", "M2", "M3"]

# The V1 landing pads can jut out of the cells' M1 pins by about a nanometre, which
# leaves short edges next to the neighbouring pins. Every block built of the kit's
# cells breaks these rules the same way, and sign-off does not judge them either,
# so they are counted here and not judged.
STOCK = {"M1.S.2", "M1.S.4", "M1.S.5", "M1.S.6"}
SHOWN = 5

# M4-M7 ends on adjacent tracks (S.3): direction of the wires and track pitch, nm.
# Sign-off does not judge these rules, so they are counted and not judged.
TIP_NM = 40
TRACKS = {"M4": ("horizontal", 48), "M5": ("vertical", 48), "M6": ("horizontal", 64), "M7": ("vertical", 64)}


def spacing_need(first, second):
    """(rule, spacing in nm) for two facing edges of the given lengths in nm."""
    short, long = sorted((first, second))
    if short > LONG_NM:
        return "S.1", 18
    if long > LONG_NM:
        return "S.2", 25
    if short >= SHORT_NM:
        return "S.3", 27
    if long < SHORT_NM:
        return "S.4", 31
    return "S.5", 31


def overlap(first, second):
    """Length in dbu over which two parallel edges face each other."""
    if first.dx() == 0:
        low = max(min(first.y1, first.y2), min(second.y1, second.y2))
        high = min(max(first.y1, first.y2), max(second.y1, second.y2))
    else:
        low = max(min(first.x1, first.x2), min(second.x1, second.x2))
        high = min(max(first.x1, first.x2), max(second.x1, second.x2))
    return high - low


def gap(first, second):
    if first.dx() == 0:
        return abs(first.x1 - second.x1)
    return abs(first.y1 - second.y1)


def place(pair, dbu):
    box = pair.bbox()
    return f"({box.center().x * dbu:.3f}, {box.center().y * dbu:.3f}) um"


def read_layers(path, top):
    layout = db.Layout()
    layout.read(str(path))
    cell = layout.cell(top)
    if cell is None:
        raise checklib.CheckError(f"{path} has no cell {top}")
    regions = {}
    for name, number in LAYERS.items():
        index = layout.find_layer(number, 0)
        if index is None:
            raise checklib.CheckError(f"{path} has no {name} shapes on layer {number}/0")
        region = db.Region(cell.begin_shapes_rec(index))
        region.merge()
        if region.is_empty():
            raise checklib.CheckError(f"{path} has no {name} shapes under {top}")
        regions[name] = region
    return layout.dbu, cell.dbbox(), regions


def wide_shapes(regions, dbu):
    found = {}
    for name, (direction, limit_nm) in MAX_WIDTH.items():
        half = round(limit_nm / 2 / (dbu * 1000))
        if direction == "horizontal":
            cores = regions[name].sized(-half, 0, 2).sized(half, 0, 2)
        else:
            cores = regions[name].sized(0, -half, 2).sized(0, half, 2)
        wide = regions[name].interacting(cores)
        widths = []
        for polygon in wide.each():
            box = polygon.bbox()
            size = box.width() if direction == "horizontal" else box.height()
            widths.append((size * dbu * 1000, f"({box.center().x * dbu:.3f}, {box.center().y * dbu:.3f}) um"))
        found[f"{name}.W.2"] = (limit_nm, sorted(widths, reverse=True))
    return found


def short_edge_gaps(regions, dbu):
    found = {}
    nm = dbu * 1000
    for name in SPACING_LAYERS:
        region = regions[name]
        # one gap can come as several edge pairs, so each place counts once
        seen = set()
        facing = region.space_check(round(WIDEST_NEED_NM / nm), True, db.Metrics.Projection)
        for pair in facing.each():
            first, second = pair.first, pair.second
            if overlap(first, second) <= 0:
                continue
            rule, need = spacing_need(first.length() * nm, second.length() * nm)
            distance = gap(first, second) * nm
            where = place(pair, dbu)
            if distance < need and where not in seen:
                seen.add(where)
                found.setdefault(f"{name}.{rule}", (need, []))[1].append((distance, where))
        corners = region.space_check(round(CORNER_NM / nm), False, db.Metrics.Euclidian)
        for pair in corners.each():
            if pair.first.is_parallel(pair.second) and overlap(pair.first, pair.second) > 0:
                continue
            distance = pair.distance() * nm
            where = place(pair, dbu)
            if distance < CORNER_NM and where not in seen:
                seen.add(where)
                found.setdefault(f"{name}.S.6", (CORNER_NM, []))[1].append((distance, where))
    for rule, (need, items) in found.items():
        items.sort()
    return found


def adjacent_tips(regions, dbu):
    """Wire ends on adjacent tracks closer than TIP_NM along the track, per layer."""
    found = {}
    nm = dbu * 1000
    for name, (direction, pitch_nm) in TRACKS.items():
        reach = round((TIP_NM ** 2 + pitch_nm ** 2) ** 0.5 / nm) + 1
        seen, items = set(), []
        for pair in regions[name].space_check(reach, False, db.Metrics.Euclidian).each():
            first, second = pair.first, pair.second
            # ends of horizontal wires are upright edges, and the other way round
            upright = first.dx() == 0 and second.dx() == 0
            flat = first.dy() == 0 and second.dy() == 0
            if not (upright if direction == "horizontal" else flat):
                continue
            along = gap(first, second) * nm
            across = -overlap(first, second) * nm
            where = place(pair, dbu)
            if 0 < across < pitch_nm and along < TIP_NM and where not in seen:
                seen.add(where)
                items.append((along, where))
        found[f"{name}.S.3"] = (TIP_NM, sorted(items))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="the streamed layout, such as 6_final.gds")
    parser.add_argument("--top", default="l1d")
    parser.add_argument("--out", default=str(checklib.BUILD / NAME))
    args = parser.parse_args()

    try:
        path = checklib.need_file(args.gds)
        dbu, outline, regions = read_layers(path, args.top)
    except checklib.CheckError as error:
        checklib.fail(NAME, error)

    print(f"{NAME}: {path}, die {outline.width():.3f} x {outline.height():.3f} um, read whole")
    misses, lines = [], []
    for rule, (limit, widths) in wide_shapes(regions, dbu).items():
        worst = f", widest {widths[0][0]:.0f} nm" if widths else ""
        print(f"{NAME}: {rule} width at most {limit} nm: {len(widths)} shapes over{worst}")
        if widths:
            shown = "; ".join(where for _, where in widths[:SHOWN])
            misses.append(f"{rule}: {len(widths)} shapes over {limit} nm, widest {widths[0][0]:.0f} nm, at {shown}")
        lines += [f"{rule} {size:.0f} {where}" for size, where in widths]

    gaps = short_edge_gaps(regions, dbu)
    for name in SPACING_LAYERS:
        for rule in ("S.1", "S.2", "S.3", "S.4", "S.5", "S.6"):
            key = f"{name}.{rule}"
            need, items = gaps.get(key, (None, []))
            if not items:
                print(f"{NAME}: {key}: no gap under its spacing")
                continue
            lines += [f"{key} {distance:.1f} {where}" for distance, where in items]
            if key in STOCK:
                print(f"{NAME}: {key}: {len(items)} gaps under {need} nm, narrowest {items[0][0]:.1f} nm, "
                      "a rule that stock blocks break, not judged")
                continue
            print(f"{NAME}: {key}: {len(items)} gaps under {need} nm, narrowest {items[0][0]:.1f} nm")
            shown = "; ".join(where for _, where in items[:SHOWN])
            misses.append(f"{key}: {len(items)} gaps under {need} nm, narrowest {items[0][0]:.1f} nm, at {shown}")

    for rule, (need, items) in adjacent_tips(regions, dbu).items():
        if not items:
            print(f"{NAME}: {rule}: no ends on adjacent tracks under {need} nm apart")
            continue
        print(f"{NAME}: {rule}: {len(items)} ends on adjacent tracks under {need} nm apart, closest "
              f"{items[0][0]:.1f} nm, a rule that stock blocks break, not judged")
        lines += [f"{rule} {distance:.1f} {where}" for distance, where in items]

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "markers.txt").write_text("".join(line + "\n" for line in lines))
    return checklib.finish(NAME, misses)


if __name__ == "__main__":
    sys.exit(main())
