#!/usr/bin/env python3
"""Setup WNS after placement, after clock tree synthesis and after routing, against the stage margins."""

import argparse
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import checklib

NAME = "stage_margins"

# stage, database, bar as a share of the period
STAGES = [
    ("placed", "3_place.odb", 0.10),
    ("clock tree", "4_cts.odb", 0.05),
    ("routed, extracted", "6_final.odb", 0.0),
]


def measure(stage, db, rc, sdc, out, period, classes):
    if stage == "routed, extracted":
        # timed as sign-off's functional mode: the committed SDC, read after the parasitics
        # so that the port budgets count from the routed block's clock arrivals
        parasitics = "spef:" + str(checklib.routed_spef(db, threads=2))
        env = checklib.design_env(db, "slow", sdc or checklib.ROOT / "flow" / "l1d.sdc", parasitics, rc, True)
        env.update({"CHECK_SDC_LAST": "1", "SIGNOFF_MODE": "func"})
    else:
        parasitics = "placement"
        env = checklib.design_env(db, "slow", checklib.stage_sdc(db, sdc), parasitics, rc, stage == "clock tree")
    env["L1D_PERIOD_PS"] = f"{period:g}"
    env["CHECK_CLASSES"] = "1" if classes else "0"
    log = out / (Path(db).stem + ".log")
    figures = {}
    for row in checklib.run_openroad(checklib.SCRIPTS / "stage_wns.tcl", env, log, threads=1):
        if row[1] in ("wns", "tns", "clocks", "macros") and len(row) == 3:
            figures[row[1]] = float(row[2])
        elif row[1] == "class":
            figures.setdefault("classes", []).append(row[2:])
    for key in ("wns", "tns"):
        if key not in figures:
            raise checklib.CheckError(f"no {key} for {db}, see {log}")
    if abs(figures["wns"]) > 1e6:
        raise checklib.CheckError(f"no constrained path in {db}, see {log}")
    return parasitics.split(":")[0], figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", default=checklib.RESULTS, type=Path,
                        help="the flow's results folder (default: %(default)s)")
    parser.add_argument("--place", type=Path, help="placed database (default: 3_place.odb in the results)")
    parser.add_argument("--cts", type=Path, help="database after clock tree synthesis (default: 4_cts.odb)")
    parser.add_argument("--route", type=Path, help="routed database (default: 6_final.odb, else 5_route.odb)")
    parser.add_argument("--rc", type=Path, help="layer RC for placement estimates (default: the flow's, else the platform's)")
    parser.add_argument("--sdc", type=Path, help="one SDC for every stage (default: the one beside each placed database, the committed one when routed)")
    parser.add_argument("--period-ps", type=float, default=1176.0,
                        help="clock period in ps, for the bars and the committed SDC (default: %(default)s)")
    parser.add_argument("--stages", default="placed,clock tree,routed",
                        help="stages to measure, comma-separated (default: %(default)s)")
    parser.add_argument("--classes", action="store_true",
                        help="also report the worst path of each path class")
    args = parser.parse_args()
    wanted = [name.strip() for name in args.stages.split(",")]
    unknown = [name for name in wanted if not any(stage.startswith(name) for stage, _, _ in STAGES)]
    if unknown or not wanted:
        checklib.fail(NAME, f"unknown stage {', '.join(unknown) or '(none)'}")

    route = args.route or args.results / "6_final.odb"
    if not args.route and not route.is_file():
        route = args.results / "5_route.odb"
    databases = [args.place or args.results / STAGES[0][1], args.cts or args.results / STAGES[1][1], route]
    chosen = [(stage, db) for stage, db in zip(STAGES, databases) if any(stage[0].startswith(name) for name in wanted)]
    out = checklib.BUILD / NAME
    out.mkdir(parents=True, exist_ok=True)

    try:
        with ThreadPoolExecutor(max_workers=3) as pool:
            jobs = [pool.submit(measure, stage, db, args.rc, args.sdc, out, args.period_ps, args.classes)
                    for (stage, _, _), db in chosen]
            results = [job.result() for job in jobs]
    except checklib.CheckError as error:
        checklib.fail(NAME, error)

    lines = [f"{'stage':<20}{'database':<14}{'parasitics':<12}{'WNS ps':>9}{'TNS ps':>11}{'bar ps':>9}  result"]
    misses = []
    class_lines = [f"{'stage':<20}{'class':<20}{'slack ps':>9}  startpoint -> endpoint"]
    for ((stage, _, share), db), (parasitics, figures) in zip(chosen, results):
        bar = share * args.period_ps
        for row in figures.get("classes", []):
            if len(row) == 4:
                class_lines.append(f"{stage:<20}{row[0]:<20}{float(row[1]):>9.1f}  {row[2]} -> {row[3]}")
            else:
                class_lines.append(f"{stage:<20}{row[0]:<20}{'none':>9}")
        met = figures["wns"] >= bar
        lines.append(f"{stage:<20}{Path(db).name:<14}{parasitics:<12}{figures['wns']:>9.1f}"
                     f"{figures['tns']:>11.1f}{bar:>9.1f}  {'met' if met else 'missed'}")
        if not met:
            misses.append(f"{stage}: setup WNS {figures['wns']:.1f} ps, bar +{bar:.1f} ps")
    table = "\n".join(lines)
    print(f"{NAME}: slow corner, period {args.period_ps:.0f} ps")
    print(table)
    (out / "table.txt").write_text(table + "\n")
    if args.classes:
        classes = "\n".join(class_lines)
        if len(class_lines) == 1:
            checklib.fail(NAME, f"no path class reported, see the logs in {out}")
        print(classes)
        (out / "classes.txt").write_text(classes + "\n")
    return checklib.finish(NAME, misses)


if __name__ == "__main__":
    sys.exit(main())
