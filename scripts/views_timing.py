#!/usr/bin/env python3
"""Worst setup and hold slack of the views' timing sessions against the sign-off run's."""
import argparse
import json
import re
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "fast": "FF"}
CHECKS = {"setup": ("setup", "output_setup", "recovery"), "hold": ("hold", "output_hold", "removal")}
TOLERANCE_PS = 1.0


def signoff_slacks(report_path):
    """{(mode, corner, check): (ps, item text)} from the slack check's items."""
    report = json.loads(Path(report_path).read_text())
    try:
        items = report["checks"]["slack"]["items"]
    except (KeyError, TypeError):
        sys.exit(f"views_timing: {report_path} has no slack check with items")
    slacks = {}
    for item in items:
        match = re.fullmatch(r"(\w+)/(\w+)/(\w+)", item.get("name", ""))
        if not match or match.group(1) in ("pulse_width", "min_period"):
            continue
        kind, mode, corner = match.groups()
        check = next((name for name, kinds in CHECKS.items() if kind in kinds), None)
        if check is None:
            sys.exit(f"views_timing: unknown slack item {item['name']}")
        value = re.match(r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?) ns\b", item.get("text", ""))
        if not value:
            sys.exit(f"views_timing: unparsed item {item['name']}: {item.get('text')}")
        ps = float(value.group(1)) * 1000
        key = (mode, corner, check)
        if key not in slacks or ps < slacks[key][0]:
            slacks[key] = (ps, item["text"])
    return slacks


def views_slacks(path):
    figures = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"(setup|hold)_ps (-?\d+(?:\.\d+)?)", line)
        if not match:
            sys.exit(f"views_timing: unparsed line in {path}: {line}")
        figures[match.group(1)] = float(match.group(2))
    if set(figures) != set(CHECKS):
        sys.exit(f"views_timing: {path} lacks {sorted(set(CHECKS) - set(figures))}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the sign-off run's report.json")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("results", help="folder of the read-back's timing_MODE_CORNER.txt")
    args = parser.parse_args()

    signoff = signoff_slacks(args.report)
    misses = 0
    print(f"{'mode':6} {'corner':6} {'check':6} {'views ps':>10} {'signoff ps':>11} {'difference':>10}")
    for mode in args.modes:
        for corner, signoff_corner in CORNERS.items():
            path = Path(args.results) / f"timing_{mode}_{corner}.txt"
            if not path.is_file():
                sys.exit(f"views_timing: {path} is missing")
            views = views_slacks(path)
            for check in CHECKS:
                key = (mode, signoff_corner, check)
                if key not in signoff:
                    sys.exit(f"views_timing: {args.report} has no {check} item for {mode} at {signoff_corner}")
                reference, text = signoff[key]
                difference = views[check] - reference
                state = "" if abs(difference) <= TOLERANCE_PS else "  MISS"
                misses += bool(state)
                print(f"{mode:6} {signoff_corner:6} {check:6} {views[check]:10.3f} {reference:11.3f} "
                      f"{difference:+10.3f}{state}")
    if misses:
        sys.exit(f"views_timing: FAIL, {misses} figures differ from sign-off by more than {TOLERANCE_PS} ps")
    print(f"views_timing: PASS, every figure within {TOLERANCE_PS} ps of sign-off")


if __name__ == "__main__":
    main()
