#!/usr/bin/env python3
"""Four-state Icarus simulation: no control output of l1d is X or Z after reset."""

import argparse
import json
import subprocess
import sys
from pathlib import Path

import checklib
from scan_shift_sim import COMBINATIONAL_MODELS, STDCELL, VT_RE

NAME = "four_state_reset"


def rtl_sources():
    """The RTL as design.json lists it, else rtl/ with packages first."""
    design = checklib.ROOT / "design.json"
    if design.is_file():
        data = json.loads(design.read_text())
        files = [checklib.need_file(checklib.ROOT / name) for name in data["files"]]
        includes = [checklib.ROOT / name for name in data.get("inc") or []]
        defines = data.get("defines") or {}
        return files, includes, defines
    files = sorted((checklib.ROOT / "rtl").glob("*.sv"))
    if not files:
        raise checklib.CheckError("no RTL in rtl/ and no design.json")
    files.sort(key=lambda path: (not path.stem.endswith("_pkg"), path.name))
    return files, [checklib.ROOT / "rtl"], {}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--netlist", type=Path, help="simulate this gate netlist instead of the RTL")
    source.add_argument("--rtl", type=Path, nargs="+", help="simulate these RTL files instead of the design's")
    args = parser.parse_args()

    out = checklib.BUILD / (f"{NAME}_netlist" if args.netlist else NAME)
    out.mkdir(parents=True, exist_ok=True)
    command = ["iverilog", "-g2012", "-o", str(out / "four_state.vvp"), "-s", "four_state_reset_tb"]
    try:
        if args.netlist:
            netlist = checklib.need_file(args.netlist)
            simulated = out / "netlist_rvt.v"
            simulated.write_text(VT_RE.sub(r"\1_ASAP7_75t_R", netlist.read_text(errors="replace")))
            files = [simulated] + [STDCELL / name for name in COMBINATIONAL_MODELS]
            files += [checklib.SCRIPTS / "seq_cells.v"] + sorted((checklib.ROOT / "tb" / "models").glob("*.sv"))
            label = str(netlist)
        elif args.rtl:
            files = [checklib.need_file(path) for path in args.rtl]
            files.sort(key=lambda path: (not path.stem.endswith("_pkg"), path.name))
            files.append(checklib.SCRIPTS / "seq_cells.v")
            files += sorted((checklib.ROOT / "tb" / "models").glob("*.sv"))
            label = " ".join(str(path) for path in args.rtl)
        else:
            files, includes, defines = rtl_sources()
            files.append(checklib.SCRIPTS / "seq_cells.v")
            files += sorted((checklib.ROOT / "tb" / "models").glob("*.sv"))
            command += [f"-I{path}" for path in includes]
            command += [f"-D{name}={value}" for name, value in defines.items()]
            label = "the RTL"
        files = [checklib.need_file(path) for path in files]
    except (checklib.CheckError, KeyError, json.JSONDecodeError) as error:
        checklib.fail(NAME, error)

    command += [str(checklib.SCRIPTS / "four_state_reset_tb.sv")] + [str(path) for path in files]
    compile_log = out / "compile.log"
    with open(compile_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = "\n".join(compile_log.read_text(errors="replace").splitlines()[-10:])
        checklib.fail(NAME, f"iverilog failed on {label}, see {compile_log}\n{tail}")

    sim_log = out / "simulation.log"
    with open(sim_log, "w") as log:
        try:
            result = subprocess.run(["vvp", "-n", str(out / "four_state.vvp")], stdout=log,
                                    stderr=subprocess.STDOUT, timeout=600)
        except subprocess.TimeoutExpired:
            checklib.fail(NAME, f"simulation ran past 10 minutes, see {sim_log}")
    lines = [line for line in sim_log.read_text(errors="replace").splitlines() if line.startswith("FOUR_STATE")]
    print(f"{NAME}: {label}")
    for line in lines:
        print(line)
    if result.returncode != 0 or not lines or not lines[-1].startswith("FOUR_STATE PASS"):
        print(f"{NAME}: FAIL, see {sim_log}")
        return 1
    print(f"{NAME}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
