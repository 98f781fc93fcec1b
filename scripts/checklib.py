"""Helpers shared by the block's own checks."""

import fcntl
import os
import re
import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
ROOT = SCRIPTS.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
LIB_DIR = PLATFORM / "lib" / "NLDM"
RESULTS = ROOT / "build" / "flow" / "results" / "asap7" / "l1d" / "base"
# CHECK_BUILD gives another folder, for the checks of a second database
BUILD = Path(os.environ.get("CHECK_BUILD", ROOT / "build" / "checks")).resolve()

# ASAP7 Liberty sets, one per library group, as the platform names them
LIB_TEMPLATES = [
    "asap7sc7p5t_AO_{vt}VT_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}VT_{corner}_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}VT_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_{vt}VT_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}VT_{corner}_nldm_220123.lib",
]
CORNERS = {"slow": "SS", "fast": "FF"}
VT_TAGS = ["R", "L", "SL"]

CELL_RE = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<vt>SL|L|R)$")
PHYSICAL_RE = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAPx\d+)_ASAP7_75t_(SL|L|R)$")
MACRO_RE = re.compile(r"^(fakeram|fakeregfile)\w*$")


class CheckError(Exception):
    """An input that can't be read or a tool run that didn't finish."""


def fail(name, message):
    print(f"{name}: FAIL: {message}")
    sys.exit(1)


def finish(name, misses):
    if misses:
        for miss in misses:
            print(f"{name}: miss: {miss}")
        print(f"{name}: FAIL")
        return 1
    print(f"{name}: PASS")
    return 0


def need_file(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing file {path}")
    if path.stat().st_size == 0:
        raise CheckError(f"empty file {path}")
    return path


def liberty_files(corner):
    """Every Vt flavour of the standard cells at one corner."""
    files = []
    for vt in VT_TAGS:
        for template in LIB_TEMPLATES:
            files.append(need_file(LIB_DIR / template.format(vt=vt, corner=CORNERS[corner])))
    return files


def stage_sdc(db_path, sdc=None):
    """The SDC that the flow wrote beside a stage database, unless one is given."""
    if sdc:
        return need_file(sdc)
    candidate = Path(db_path).with_suffix(".sdc")
    return need_file(candidate)


def run_openroad(tcl, env, log_path, threads=4):
    """Runs one openroad session and returns its tagged lines."""
    log_path = Path(log_path)
    log_path.parent.mkdir(parents=True, exist_ok=True)
    full_env = dict(os.environ)
    full_env.update({key: str(value) for key, value in env.items()})
    full_env["CHECK_SCRIPTS"] = str(SCRIPTS)
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(tcl)]
    with open(log_path, "w") as log:
        result = subprocess.run(command, env=full_env, stdout=log, stderr=subprocess.STDOUT)
    text = log_path.read_text(errors="replace")
    if result.returncode != 0 or "CHECK_DONE" not in text:
        tail = "\n".join(text.splitlines()[-15:])
        raise CheckError(f"openroad on {tcl.name} did not finish (exit {result.returncode}), see {log_path}\n{tail}")
    errors = [line for line in text.splitlines() if line.startswith("[ERROR")]
    if errors:
        raise CheckError(f"openroad reported {errors[0]}, see {log_path}")
    return [line.split() for line in text.splitlines() if line.startswith("CHECK ")]


def design_env(db, corner, sdc=None, parasitics="none", rc=None, propagated=False):
    """Environment for scripts/load_design.tcl."""
    env = {
        "CHECK_DB": need_file(db),
        "CHECK_LIBS": " ".join(str(path) for path in liberty_files(corner)),
        "CHECK_LIB_DIR": LIB_DIR,
        "CHECK_PARASITICS": parasitics,
        "CHECK_PROPAGATED": "1" if propagated else "0",
    }
    if sdc:
        env["CHECK_SDC"] = need_file(sdc)
    if parasitics == "placement":
        env["CHECK_RC"] = need_file(rc or default_rc())
    return env


def default_rc():
    """The flow's own parasitic estimate if it has one, else the platform's."""
    own = ROOT / "flow" / "parasitics.tcl"
    return own if own.is_file() else PLATFORM / "setRC.tcl"


def routed_spef(db, threads=4):
    """One OpenRCX extraction of a routed database, with the kit's via resistance as sign-off
    uses it, kept in build/checks. The flow's own SPEF gives every via zero resistance."""
    db = need_file(db)
    cache = BUILD / "spef"
    cache.mkdir(parents=True, exist_ok=True)
    spef = cache / (db.parent.name + "_" + db.stem + ".spef")
    with open(cache / "extract.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if spef.is_file() and spef.stat().st_mtime >= db.stat().st_mtime:
            return spef
        partial = spef.with_suffix(".partial")
        env = {
            "CHECK_DB": db,
            "CHECK_RCX_RULES": need_file(PLATFORM / "rcx_patterns.rules"),
            "CHECK_RCX_VIAS": need_file(ROOT / "flow" / "rcx_vias.tcl"),
            "CHECK_SPEF": partial,
            "FLOW_HOME": FLOW_HOME,
            "PLATFORM": PLATFORM.name,
        }
        run_openroad(SCRIPTS / "extract.tcl", env, cache / (spef.stem + ".log"), threads)
        need_file(partial)
        partial.replace(spef)
    return spef


def lef_sizes():
    """Cell width and height in um from the kit's LEF files."""
    sizes = {}
    for lef in sorted((PLATFORM / "lef").glob("*.lef")):
        macro = None
        for line in lef.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes.setdefault(macro, (float(words[1]), float(words[3].rstrip(";"))))
    return sizes


STATEMENT_KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri", "assign", "endmodule"}
INSTANCE_RE = re.compile(r"^(?P<cell>\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(?P<name>\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((?P<body>.*)\)$", re.S)
PIN_RE = re.compile(r"\.(?P<pin>[A-Za-z_]\w*)\s*\(\s*(?P<net>[^()]*?)\s*\)")


def read_netlist(path):
    """Parses a structural Verilog netlist.

    Returns {module: {"ports": [...], "instances": [(cell, name, {pin: net})], "assigns": [(lhs, rhs)]}}.
    Every statement must be a declaration, an assign or a named-pin instance, else CheckError.
    """
    text = need_file(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    current = None
    # endmodule carries no semicolon, so split it off first
    text = re.sub(r"\bendmodule\b", ";endmodule;", text)
    for raw in text.split(";"):
        statement = " ".join(raw.split())
        if not statement:
            continue
        if statement.startswith("`timescale") or statement.startswith("`"):
            continue
        keyword = statement.split()[0]
        if keyword == "module":
            match = re.match(r"module\s+(\\\S+|\w+)\s*(#\s*\(.*?\)\s*)?(\((.*)\))?$", statement)
            if not match:
                raise CheckError(f"{path}: unparsed module header: {statement[:120]}")
            current = match.group(1)
            ports = [port.strip().split()[-1] for port in (match.group(4) or "").split(",") if port.strip()]
            modules[current] = {"ports": ports, "instances": [], "assigns": [], "directions": {}, "widths": {}}
            continue
        if current is None:
            raise CheckError(f"{path}: statement outside a module: {statement[:120]}")
        if keyword == "endmodule":
            current = None
            continue
        if keyword in ("input", "output", "inout"):
            rest = statement[len(keyword):].strip()
            rest = re.sub(r"^(wire|reg|logic)\s+", "", rest)
            width = re.match(r"^(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", rest)
            for name in width.group(4).split(","):
                name = name.strip()
                modules[current]["widths"][name] = (int(width.group(2)), int(width.group(3))) if width.group(1) else None
                if width.group(1):
                    high, low = int(width.group(2)), int(width.group(3))
                    step = 1 if high >= low else -1
                    for bit in range(low, high + step, step):
                        modules[current]["directions"][f"{name}[{bit}]"] = keyword
                    modules[current]["directions"][name] = keyword
                else:
                    modules[current]["directions"][name] = keyword
            continue
        if keyword in STATEMENT_KEYWORDS:
            if keyword == "assign":
                match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement)
                if not match:
                    raise CheckError(f"{path}: unparsed assign: {statement[:120]}")
                modules[current]["assigns"].append((match.group(1), match.group(2)))
            continue
        match = INSTANCE_RE.match(statement)
        if not match:
            raise CheckError(f"{path}: unparsed statement: {statement[:120]}")
        body = match.group("body").strip()
        pins = {pin.group("pin"): pin.group("net") for pin in PIN_RE.finditer(body)}
        leftover = PIN_RE.sub("", body).replace(",", "").strip()
        if leftover:
            raise CheckError(f"{path}: unparsed connection in {match.group('name')}: {leftover[:80]}")
        modules[current]["instances"].append((match.group("cell"), match.group("name"), pins))
    if current is not None:
        raise CheckError(f"{path}: module {current} has no endmodule")
    if not modules:
        raise CheckError(f"{path}: no module found")
    return modules


def top_module(modules, top=None):
    if top:
        if top not in modules:
            raise CheckError(f"module {top} not in the netlist")
        return top
    used = {cell for module in modules.values() for cell, _, _ in module["instances"]}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise CheckError(f"cannot tell the top module among {tops}")
    return tops[0]
