#!/usr/bin/env python3
"""Supply pins of a block's LEF against a reference LEF (the chip grid lands on them)."""

import argparse
import re
import sys
from collections import defaultdict

import checklib

NAME = "supply_pins"
# coordinates are compared in tenths of a nanometre
UNITS = 10000


def tokens(text):
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def supply_pins(path, macro):
    """Every POWER and GROUND pin of the macro: {pin: (use, {layer: sorted rectangles in UNITS})}"""
    words = tokens(checklib.need_file(path).read_text(errors="replace"))
    pins = {}
    found = False
    position = 0
    try:
        while position < len(words):
            word = words[position]
            if word == "MACRO" and position + 1 < len(words):
                name = words[position + 1]
                position, macro_pins = read_macro(words, position + 2, name)
                if name == macro:
                    found = True
                    pins = macro_pins
                continue
            position += 1
    except (checklib.CheckError, IndexError) as error:
        raise checklib.CheckError(f"cannot read {path}: {error or 'it ends early'}")
    if not found:
        raise checklib.CheckError(f"{path} has no MACRO {macro}")
    shapes = {}
    for pin, (use, rectangles) in pins.items():
        if use not in ("POWER", "GROUND"):
            continue
        by_layer = defaultdict(list)
        for layer, box in rectangles:
            by_layer[layer].append(tuple(round(value * UNITS) for value in box))
        shapes[pin] = (use, {layer: sorted(boxes) for layer, boxes in by_layer.items()})
    if not shapes:
        raise checklib.CheckError(f"{path}: MACRO {macro} has no POWER or GROUND pin")
    return shapes


def read_macro(words, position, name):
    pins = {}
    while position < len(words):
        word = words[position]
        if word == "END" and words[position + 1] == name:
            return position + 2, pins
        if word == "PIN":
            pin = words[position + 1]
            position, pins[pin] = read_pin(words, position + 2, pin)
            continue
        if word == "OBS":
            position = skip_to_end(words, position + 1)
            continue
        position += 1
    raise checklib.CheckError(f"MACRO {name} has no END")


def read_pin(words, position, pin):
    use = "SIGNAL"
    rectangles = []
    layer = None
    while position < len(words):
        word = words[position]
        if word == "END" and words[position + 1] == pin:
            return position + 2, (use, rectangles)
        if word == "USE":
            use = words[position + 1]
        elif word == "LAYER":
            layer = words[position + 1]
        elif word == "RECT":
            values = words[position + 1:position + 7]
            if values and values[0] == "MASK":
                values = values[2:]
            try:
                box = tuple(float(value) for value in values[:4])
            except ValueError:
                raise checklib.CheckError(f"PIN {pin}: RECT without four numbers")
            if layer is None or len(box) != 4:
                raise checklib.CheckError(f"PIN {pin}: RECT outside a LAYER")
            rectangles.append((layer, box))
        elif word in ("POLYGON", "VIA"):
            raise checklib.CheckError(f"PIN {pin}: {word} shapes are not compared")
        position += 1
    raise checklib.CheckError(f"PIN {pin} has no END")


def skip_to_end(words, position):
    while position < len(words):
        if words[position] == "END":
            return position + 1
        position += 1
    raise checklib.CheckError("OBS has no END")


def microns(box):
    return "(" + " ".join(f"{value / UNITS:.4f}" for value in box) + ")"


def compare(block, reference):
    """Lines that say how the block's supply pins differ from the reference's"""
    differences = []
    for pin in sorted(set(block) | set(reference)):
        if pin not in block:
            differences.append(f"pin {pin} is missing")
            continue
        if pin not in reference:
            differences.append(f"pin {pin} is added ({block[pin][0]})")
            continue
        if block[pin][0] != reference[pin][0]:
            differences.append(f"pin {pin} is USE {block[pin][0]}, was {reference[pin][0]}")
        layers = block[pin][1]
        expected = reference[pin][1]
        for layer in sorted(set(layers) | set(expected)):
            have = layers.get(layer, [])
            want = expected.get(layer, [])
            extra = [box for box in have if box not in want]
            lost = [box for box in want if box not in have]
            for box in lost:
                # a lost shape with an extra one of the same size was moved, one on the same
                # place was resized
                size = (box[2] - box[0], box[3] - box[1])
                twin = next((other for other in extra if (other[2] - other[0], other[3] - other[1]) == size), None)
                if twin is None:
                    twin = next((other for other in extra if other[0] < box[2] and box[0] < other[2]
                                 and other[1] < box[3] and box[1] < other[3]), None)
                    kind = "resized"
                else:
                    kind = "moved"
                if twin is None:
                    differences.append(f"pin {pin} {layer}: shape {microns(box)} removed")
                else:
                    extra.remove(twin)
                    differences.append(f"pin {pin} {layer}: shape {microns(box)} {kind} "
                                       f"to {microns(twin)}")
            for box in extra:
                differences.append(f"pin {pin} {layer}: shape {microns(box)} added")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="the block's LEF")
    parser.add_argument("reference", help="the LEF whose supply pins the block must keep")
    parser.add_argument("--macro", default="l1d")
    args = parser.parse_args()

    shapes = {}
    for role, path in (("block", args.lef), ("reference", args.reference)):
        try:
            shapes[role] = supply_pins(path, args.macro)
        except checklib.CheckError as error:
            checklib.fail(NAME, str(error))

    count = sum(len(boxes) for _, layers in shapes["reference"].values() for boxes in layers.values())
    differences = compare(shapes["block"], shapes["reference"])
    for line in differences:
        print(f"{NAME}: {line}")
    if differences:
        print(f"{NAME}: FAIL: {len(differences)} differences from {args.reference}")
        return 1
    print(f"{NAME}: PASS: {len(shapes['reference'])} supply pins with {count} shapes "
          f"as in {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
