#!/usr/bin/env python3
"""Fits layer resistance and capacitance to OpenRCX extraction and compares estimated with extracted arrivals."""

import argparse
import csv
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import checklib

NAME = "rc_correlation"
ENDPOINT_COUNT = 200
MEAN_LIMIT_PCT = 5.0
WORST_LIMIT_PCT = 10.0

# a layer whose share of the routed length (or of the vias) is below this keeps the platform's value
MIN_SHARE = 0.02
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUT_LAYERS = ["V1", "V2", "V3", "V4", "V5", "V6"]


def solve(matrix, vector):
    """Gaussian elimination with partial pivoting."""
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-300:
            raise checklib.CheckError("singular system in the layer fit")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(column + 1, size):
            factor = rows[row][column] / rows[column][column]
            for k in range(column, size + 1):
                rows[row][k] -= factor * rows[column][k]
    result = [0.0] * size
    for row in reversed(range(size)):
        total = rows[row][size] - sum(rows[row][k] * result[k] for k in range(row + 1, size))
        result[row] = total / rows[row][row]
    return result


def nnls(gram, target):
    """Lawson-Hanson non-negative least squares on the normal equations."""
    size = len(target)
    x = [0.0] * size
    active = []
    tolerance = 1e-12 * max(1.0, max(abs(value) for value in target))

    def gradient():
        return [target[i] - sum(gram[i][j] * x[j] for j in range(size)) for i in range(size)]

    def subproblem():
        sub = solve([[gram[i][j] for j in active] for i in active], [target[i] for i in active])
        z = [0.0] * size
        for index, value in zip(active, sub):
            z[index] = value
        return z

    for _ in range(10 * size):
        w = gradient()
        candidates = [i for i in range(size) if i not in active and w[i] > tolerance]
        if not candidates:
            break
        active.append(max(candidates, key=lambda i: w[i]))
        z = subproblem()
        while any(z[i] <= 0 for i in active):
            alpha = min(x[i] / (x[i] - z[i]) for i in active if z[i] <= 0)
            x = [x[i] + alpha * (z[i] - x[i]) for i in range(size)]
            active = [i for i in active if x[i] > 1e-15]
            z = subproblem() if active else [0.0] * size
        x = z
    return x


def read_nets(path):
    with open(checklib.need_file(path)) as stream:
        reader = csv.reader(stream)
        header = next(reader)
        if header[:4] != ["net", "type", "res_ohm", "cap_ff"]:
            raise checklib.CheckError(f"{path}: unexpected header {header[:4]}")
        nets = {}
        for row in reader:
            if len(row) != len(header):
                raise checklib.CheckError(f"{path}: short row for {row[0]}")
            nets[row[0]] = {
                "type": row[1],
                "res": float(row[2]),
                "cap": float(row[3]),
                "layers": {name: float(value) for name, value in zip(header[4:], row[4:])},
            }
    if not nets:
        raise checklib.CheckError(f"{path}: no routed net")
    return nets


def platform_rc():
    """The platform's layer values, kept for layers that carry too little wire to fit."""
    text = checklib.need_file(checklib.PLATFORM / "setRC.tcl").read_text()
    values = {}
    for match in re.finditer(r"set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)(\s+-capacitance\s+(\S+))?", text):
        values[match.group(2)] = (float(match.group(3)), float(match.group(5) or 0.0))
    return values


def fit_column(nets, names, value_key, priors, prior_index, scale):
    """Fits per-layer coefficients of one net figure; returns {layer: (value, fitted)}."""
    totals = {name: sum(net["layers"].get(name, 0.0) for net in nets) for name in names}
    metal = sum(value for name, value in totals.items() if name in SIGNAL_LAYERS)
    vias = sum(value for name, value in totals.items() if name in CUT_LAYERS)
    if metal <= 0:
        raise checklib.CheckError("no routed length on the signal layers")
    fitted = [name for name in names
              if totals[name] > 0 and totals[name] >= MIN_SHARE * (metal if name in SIGNAL_LAYERS else vias)]
    kept = [name for name in names if name not in fitted]
    for name in kept:
        if name not in priors:
            raise checklib.CheckError(f"layer {name} carries too little to fit and the platform gives no value")

    # scale each column by its total so that the normal equations stay well conditioned
    size = len(fitted)
    gram = [[0.0] * size for _ in range(size)]
    target = [0.0] * size
    for net in nets:
        row = [net["layers"].get(name, 0.0) / totals[name] for name in fitted]
        known = sum(net["layers"].get(name, 0.0) * priors[name][prior_index] / scale for name in kept)
        value = net[value_key] - known
        for i in range(size):
            if row[i] == 0.0:
                continue
            target[i] += row[i] * value
            for j in range(size):
                gram[i][j] += row[i] * row[j]
    solution = nnls(gram, target)
    result = {name: (solution[i] / totals[name], True) for i, name in enumerate(fitted)}
    result.update({name: (priors[name][prior_index] / scale, False) for name in kept})
    return result, totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("db", nargs="?", type=Path, help="routed database (default: 6_final.odb, else 5_route.odb)")
    parser.add_argument("--sdc", type=Path, help="one SDC for every session (default: the committed one for the "
                        "arrivals, as sign-off reads it, and the one beside the database for the net lengths)")
    parser.add_argument("--rc", type=Path, help="compare this layer RC file instead of fitting one")
    parser.add_argument("--out", type=Path, default=checklib.BUILD / NAME, help="folder for the fitted RC and the report")
    args = parser.parse_args()

    db = args.db
    if db is None:
        db = checklib.RESULTS / "6_final.odb"
        if not db.is_file():
            db = checklib.RESULTS / "5_route.odb"
    out = args.out
    out.mkdir(parents=True, exist_ok=True)

    try:
        sdc = checklib.stage_sdc(db, args.sdc)
        spef = "spef:" + str(checklib.routed_spef(db))
        unit_rc = out / "unit_rc.tcl"
        unit_rc.write_text("set_wire_rc -signal -resistance 1 -capacitance 1\nset_wire_rc -clock -resistance 1 -capacitance 1\n")
        # Unless an SDC is given, the extracted timing reads the committed SDC after the
        # parasitics, as sign-off does, and the estimate then reads the constraints that it
        # resolved, so that the port budgets count from the same register in both.
        timing_sdc = out / "timing.sdc"
        if timing_sdc.exists():
            timing_sdc.unlink()
        if args.sdc:
            arrivals_env = checklib.design_env(db, "slow", sdc, spef, propagated=True)
        else:
            arrivals_env = checklib.design_env(db, "slow", checklib.ROOT / "flow" / "l1d.sdc", spef, propagated=True)
            arrivals_env.update({"CHECK_SDC_LAST": "1", "SIGNOFF_MODE": "func", "CHECK_WRITE_SDC": timing_sdc})
        with ThreadPoolExecutor(max_workers=3) as pool:
            extracted_env = checklib.design_env(db, "slow", sdc, spef, propagated=True)
            ends_job = pool.submit(checklib.run_openroad, checklib.SCRIPTS / "rc_arrivals.tcl",
                                   dict(arrivals_env, CHECK_ENDPOINT_COUNT=ENDPOINT_COUNT), out / "arrivals_extracted.log", 1)
            if not args.rc:
                nets_job = pool.submit(checklib.run_openroad, checklib.SCRIPTS / "rc_nets.tcl",
                                       dict(extracted_env, CHECK_NETS=out / "nets_extracted.csv"),
                                       out / "nets_extracted.log", 1)
                steiner_env = checklib.design_env(db, "slow", sdc, "placement", unit_rc, propagated=True)
                steiner_job = pool.submit(checklib.run_openroad, checklib.SCRIPTS / "rc_nets.tcl",
                                          dict(steiner_env, CHECK_NETS=out / "nets_steiner.csv"), out / "nets_steiner.log", 1)
                nets_job.result()
                steiner_job.result()
            end_rows = ends_job.result()

        # worst endpoints by extracted slack, each once
        endpoints = {}
        for row in end_rows:
            if row[1] != "endpoint" or len(row) != 5:
                continue
            name, arrival, slack = row[2], float(row[3]), float(row[4])
            if name not in endpoints or slack < endpoints[name][1]:
                endpoints[name] = (arrival, slack)
        worst = sorted(endpoints.items(), key=lambda item: item[1][1])[:ENDPOINT_COUNT]
        if len(worst) < ENDPOINT_COUNT:
            print(f"note: the design has only {len(worst)} constrained endpoints")
        if not worst:
            raise checklib.CheckError("no setup endpoint found")

        report = []
        if args.rc:
            rc_file = checklib.need_file(args.rc)
            report.append(f"Layer RC under test: {rc_file}")
        else:
            rc_file = out / "layer_rc.tcl"
            report.extend(fit(read_nets(out / "nets_extracted.csv"), read_nets(out / "nets_steiner.csv"), rc_file, db.name))

        endpoint_list = out / "endpoints.txt"
        endpoint_list.write_text("".join(name + "\n" for name, _ in worst))
        estimated_env = checklib.design_env(db, "slow", sdc if args.sdc else timing_sdc, "placement", rc_file,
                                            propagated=True)
        estimated_env["CHECK_ENDPOINTS"] = endpoint_list
        estimated_rows = checklib.run_openroad(checklib.SCRIPTS / "rc_arrivals.tcl", estimated_env,
                                               out / "arrivals_estimated.log", 2)
    except checklib.CheckError as error:
        checklib.fail(NAME, error)

    estimated = {}
    missing = []
    for row in estimated_rows:
        if row[1] == "endpoint" and len(row) == 5:
            estimated[row[2]] = float(row[3])
        elif row[1] == "missing":
            missing.append(row[2])
    comparison = []
    for name, (arrival, slack) in worst:
        if name not in estimated:
            missing.append(name)
            continue
        error_pct = 100.0 * (estimated[name] - arrival) / max(abs(arrival), 1.0)
        comparison.append((name, arrival, estimated[name], slack, error_pct))
    if missing or not comparison:
        checklib.fail(NAME, f"{len(missing)} endpoints have no estimated arrival, first {missing[:1]}")

    mean_error = sum(abs(item[4]) for item in comparison) / len(comparison)
    bias = sum(item[4] for item in comparison) / len(comparison)
    worst_item = max(comparison, key=lambda item: abs(item[4]))
    report.append("")
    report.append(f"Arrivals at the {len(comparison)} worst setup endpoints, slow corner, "
                  f"placement estimate against OpenRCX extraction of {db.name}")
    report.append(f"  mean |error| {mean_error:.2f}% (limit {MEAN_LIMIT_PCT:.0f}%), "
                  f"worst {worst_item[4]:+.2f}% at {worst_item[0]} (limit {WORST_LIMIT_PCT:.0f}%), mean {bias:+.2f}%")
    report.append("")
    report.append(f"  {'endpoint':<48}{'extracted ps':>13}{'estimated ps':>13}{'error':>9}")
    for name, arrival, guess, _, error_pct in sorted(comparison, key=lambda item: -abs(item[4]))[:20]:
        report.append(f"  {name:<48}{arrival:>13.1f}{guess:>13.1f}{error_pct:>8.2f}%")
    with open(out / "endpoints.csv", "w") as stream:
        stream.write("endpoint,extracted_ps,estimated_ps,extracted_slack_ps,error_pct\n")
        for name, arrival, guess, slack, error_pct in comparison:
            stream.write(f"{name},{arrival:.2f},{guess:.2f},{slack:.2f},{error_pct:.3f}\n")
    (out / "report.txt").write_text("\n".join(report) + "\n")
    print(f"{NAME}: {db}")
    print("\n".join(report))
    print(f"report: {out / 'report.txt'}")

    misses = []
    if mean_error > MEAN_LIMIT_PCT:
        misses.append(f"mean arrival error {mean_error:.2f}%, limit {MEAN_LIMIT_PCT:.0f}%")
    if abs(worst_item[4]) > WORST_LIMIT_PCT:
        misses.append(f"worst arrival error {worst_item[4]:+.2f}% at {worst_item[0]}, limit {WORST_LIMIT_PCT:.0f}%")
    return checklib.finish(NAME, misses)


def fit(extracted, steiner, rc_file, db_name):
    """Writes the fitted set_layer_rc and set_wire_rc commands and returns the report's lines."""
    priors = platform_rc()
    user_ohm = 1e-3  # the kit's Liberty gives resistance in kohm and capacitance in fF
    nets = [net for net in extracted.values() if any(net["layers"].get(name, 0.0) > 0 for name in SIGNAL_LAYERS)]
    caps, lengths = fit_column(nets, SIGNAL_LAYERS, "cap", priors, 1, 1.0)
    resistances, _ = fit_column(nets, SIGNAL_LAYERS + CUT_LAYERS, "res", priors, 0, user_ohm)
    via_counts = {name: sum(net["layers"].get(name, 0.0) for net in nets) for name in CUT_LAYERS}

    lines = [f"Layer fit to OpenRCX extraction: {len(nets)} routed nets, "
             f"{sum(lengths.values()):.0f} um of wire, {sum(via_counts.values()):.0f} vias"]
    lines.append(f"  {'layer':<7}{'length um':>12}{'share':>8}{'R ohm/um':>11}{'C fF/um':>10}  source")
    total_length = sum(lengths.values())
    for name in SIGNAL_LAYERS:
        res, res_fitted = resistances[name]
        cap, cap_fitted = caps[name]
        source = "fit" if res_fitted and cap_fitted else "platform" if not (res_fitted or cap_fitted) else "fit, part platform"
        lines.append(f"  {name:<7}{lengths[name]:>12.1f}{100 * lengths[name] / total_length:>7.1f}%"
                     f"{res:>11.2f}{cap:>10.4f}  {source}")
    lines.append(f"  {'via':<7}{'count':>12}{'':>8}{'R ohm':>11}")
    for name in CUT_LAYERS:
        res, res_fitted = resistances[name]
        lines.append(f"  {name:<7}{via_counts[name]:>12.0f}{'':>8}{res:>11.2f}{'':>10}  {'fit' if res_fitted else 'platform'}")

    # placement estimates: extracted totals over Steiner lengths, by net kind
    wire = {}
    for kind in ("signal", "clock"):
        names = [name for name, net in extracted.items() if net["type"] == kind and name in steiner]
        length = sum(steiner[name]["cap"] for name in names)
        routed = sum(sum(extracted[name]["layers"].get(layer, 0.0) for layer in SIGNAL_LAYERS) for name in names)
        if length <= 0:
            raise checklib.CheckError(f"no {kind} net with a Steiner length")
        wire[kind] = (sum(extracted[name]["res"] for name in names) / length,
                      sum(extracted[name]["cap"] for name in names) / length, length, routed, len(names))
    lines.append("")
    lines.append("Placement estimate (set_wire_rc): extracted totals over Steiner lengths")
    lines.append(f"  {'nets':<8}{'count':>8}{'Steiner um':>12}{'routed um':>12}{'R ohm/um':>11}{'C fF/um':>10}")
    for kind, (res, cap, length, routed, count) in wire.items():
        lines.append(f"  {kind:<8}{count:>8}{length:>12.0f}{routed:>12.0f}{res:>11.2f}{cap:>10.4f}")

    commands = []
    for name in SIGNAL_LAYERS:
        commands.append(f"set_layer_rc -layer {name} -resistance {resistances[name][0] * user_ohm:.5e} "
                        f"-capacitance {caps[name][0]:.5e}")
    for name in CUT_LAYERS:
        commands.append(f"set_layer_rc -via {name} -resistance {resistances[name][0] * user_ohm:.5e}")
    for name in ("V7", "V8"):
        if name in priors:
            commands.append(f"set_layer_rc -via {name} -resistance {priors[name][0]:.5e}")
    for kind, (res, cap, _, _, _) in wire.items():
        commands.append(f"set_wire_rc -{kind} -resistance {res * user_ohm:.5e} -capacitance {cap:.5e}")
    header = f"# Layer RC fitted to OpenRCX extraction of {db_name}, V7 and V8 as the platform gives them\n"
    rc_file.write_text(header + "\n".join(commands) + "\n")
    lines.append("")
    lines.append(f"Fitted RC: {rc_file}")
    return lines


if __name__ == "__main__":
    sys.exit(main())
