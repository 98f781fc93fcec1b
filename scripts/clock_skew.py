#!/usr/bin/env python3
"""Clock arrival spread and insertion delay over every register and macro clock pin, at the slow and fast corners."""

import argparse
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import checklib

NAME = "clock_skew"
SKEW_LIMIT_PS = 80.0


def measure(corner, db, sdc, parasitics, rc, out):
    env = checklib.design_env(db, corner, checklib.stage_sdc(db, sdc), parasitics, rc, propagated=True)
    log = out / f"{Path(db).stem}_{corner}.log"
    sinks = []
    unclocked = []
    macros = None
    for row in checklib.run_openroad(checklib.SCRIPTS / "clock_sinks.tcl", env, log, threads=2):
        if row[1] == "macros" and len(row) == 3:
            macros = int(row[2])
        if row[1] != "sink":
            continue
        if len(row) != 6:
            raise checklib.CheckError(f"unexpected line in {log}: {' '.join(row)}")
        kind, pin, late, early = row[2], row[3], row[4], row[5]
        if late == "none":
            unclocked.append(pin)
            continue
        late, early = float(late), float(early)
        if abs(late) > 1e6:
            unclocked.append(pin)
            continue
        sinks.append((kind, pin, late, early))
    if not sinks:
        raise checklib.CheckError(f"no clock sink found, see {log}")
    if macros is None:
        raise checklib.CheckError(f"no macro count in {log}")
    if macros and not any(sink[0] == "macro" for sink in sinks):
        raise checklib.CheckError(f"{macros} macro masters but no macro clock pin found, see {log}")
    return sinks, unclocked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("db", nargs="?", type=Path,
                        help="database after clock tree synthesis or routing (default: 6_final.odb, else 4_cts.odb)")
    parser.add_argument("--sdc", type=Path, help="SDC (default: the one beside the database)")
    parser.add_argument("--parasitics", choices=["auto", "placement", "extracted"], default="auto",
                        help="auto takes extracted parasitics for a routed database (5_*, 6_*)")
    parser.add_argument("--rc", type=Path, help="layer RC for placement estimates (default: the flow's, else the platform's)")
    args = parser.parse_args()

    db = args.db
    if db is None:
        db = checklib.RESULTS / "6_final.odb"
        if not db.is_file():
            db = checklib.RESULTS / "4_cts.odb"
    kind = args.parasitics
    if kind == "auto":
        kind = "extracted" if db.name[:2] in ("5_", "6_") else "placement"
    out = checklib.BUILD / NAME
    out.mkdir(parents=True, exist_ok=True)

    try:
        parasitics = "spef:" + str(checklib.routed_spef(db)) if kind == "extracted" else "placement"
        with ThreadPoolExecutor(max_workers=2) as pool:
            jobs = {corner: pool.submit(measure, corner, db, args.sdc, parasitics, args.rc, out)
                    for corner in ("slow", "fast")}
            results = {corner: job.result() for corner, job in jobs.items()}
    except checklib.CheckError as error:
        checklib.fail(NAME, error)

    print(f"{NAME}: {db}, {kind} parasitics, late rising arrivals")
    print(f"{'corner':<8}{'registers':>10}{'macro pins':>11}{'min ps':>9}{'mean ps':>9}{'max ps':>9}{'skew ps':>9}  result")
    misses = []
    for corner, (sinks, unclocked) in results.items():
        arrivals = [late for _, _, late, _ in sinks]
        registers = sum(1 for sink in sinks if sink[0] != "macro")
        macros = len(sinks) - registers
        low, high = min(arrivals), max(arrivals)
        skew = high - low
        mean = sum(arrivals) / len(arrivals)
        met = skew <= SKEW_LIMIT_PS and not unclocked
        print(f"{corner:<8}{registers:>10}{macros:>11}{low:>9.1f}{mean:>9.1f}{high:>9.1f}{skew:>9.1f}  {'met' if met else 'missed'}")
        if skew > SKEW_LIMIT_PS:
            misses.append(f"{corner}: skew {skew:.1f} ps over {len(sinks)} clock pins, limit {SKEW_LIMIT_PS:.0f} ps")
        if unclocked:
            misses.append(f"{corner}: {len(unclocked)} clock pins with no clock arrival, first {unclocked[0]}")
        if macros == 0:
            print(f"note: {corner}: no macro clock pin in this database")

    for corner, (sinks, _) in results.items():
        ordered = sorted(sinks, key=lambda sink: sink[2])
        print(f"{corner} earliest: {ordered[0][1]} {ordered[0][2]:.1f} ps, latest: {ordered[-1][1]} {ordered[-1][2]:.1f} ps")
        register_arrivals = [late for kind, _, late, _ in sinks if kind != "macro"]
        register_mean = sum(register_arrivals) / len(register_arrivals) if register_arrivals else 0.0
        for kind, pin, late, _ in sinks:
            if kind == "macro":
                print(f"{corner} macro {pin:<40} {late:8.1f} ps  {late - register_mean:+7.1f} ps from the registers' mean")
    return checklib.finish(NAME, misses)


if __name__ == "__main__":
    sys.exit(main())
