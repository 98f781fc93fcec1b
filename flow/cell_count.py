#!/usr/bin/env python3
"""Cell count of a synthesis report, by kind and threshold voltage."""

import re
import sys
from collections import Counter


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cell_count.py synth_stat.txt")
    counts = Counter()
    total = None
    for line in open(sys.argv[1]):
        match = re.match(r"\s*(\d+)\s+\S+\s+cells\s*$", line)
        if match:
            total = int(match.group(1))
            continue
        match = re.match(r"\s*(\d+)\s+\d[\d.E+-]*\s+(\w+)\s*$", line)
        if match:
            counts[match.group(2)] += int(match.group(1))
    if total is None or not counts:
        sys.exit(f"cell_count: no cell table in {sys.argv[1]}")
    if sum(counts.values()) != total:
        sys.exit(f"cell_count: the table adds up to {sum(counts.values())}, not {total}")

    macros = sum(n for cell, n in counts.items() if not cell.endswith(("_L", "_SL", "_R")))
    flops = sum(n for cell, n in counts.items() if cell.startswith(("DFF", "SDF")))
    gates = sum(n for cell, n in counts.items() if cell.startswith("ICG"))
    buffers = sum(n for cell, n in counts.items() if cell.startswith("BUF"))
    standard = total - macros
    slvt = sum(n for cell, n in counts.items() if cell.endswith("_SL"))
    print(f"cells {total}: {standard} standard cells and {macros} macros")
    print(f"  flops {flops}, clock gates {gates}, buffers {buffers}, other logic {standard - flops - gates - buffers}")
    print(f"  SLVT {slvt} ({100.0 * slvt / standard:.1f}% of standard cells)")


if __name__ == "__main__":
    main()
