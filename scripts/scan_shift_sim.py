#!/usr/bin/env python3
"""Shift simulation through every scan chain of the stitched netlist."""

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

import checklib

NAME = "scan_shift_sim"
SHIFT_PERIOD_NS = 10.0
STDCELL = checklib.PLATFORM / "verilog" / "stdcell"
COMBINATIONAL_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
BUFFER_RE = re.compile(r"^(BUFx\w+|HB\dxp67|CKBUF\w*)$")
INVERTER_RE = re.compile(r"^(INVx\w+|CKINVDC\w+)$")
RISE_SCAN_RE = re.compile(r"^SDFHx\d$")
FALL_SCAN_RE = re.compile(r"^SDFLx\d$")
FLOP_RE = re.compile(r"^(SDF[HL]x\d|DFF\w+)$")
VT_RE = re.compile(r"\b(\w+)_ASAP7_75t_(?:SL|L)\b")


def expand_macros(text):
    """Expands one-argument text macros, as seq_cells.v uses them."""
    macros = {}
    pattern = re.compile(r"`define\s+(\w+)\((\w+)\)((?:[^\n]*\\\n)*[^\n]*)")
    for match in pattern.finditer(text):
        macros[match.group(1)] = (match.group(2), match.group(3).replace("\\\n", "\n"))
    text = pattern.sub(" ", text)

    def expand(match):
        if match.group(1) not in macros:
            return match.group(0)
        parameter, body = macros[match.group(1)]
        return re.sub(rf"\b{parameter}\b", match.group(2), body)

    return re.sub(r"`(\w+)\((\w+)\)", expand, text)


def model_directions(paths):
    """Pin directions of every module in the simulation models."""
    directions = {}
    for path in paths:
        text = checklib.need_file(path).read_text(errors="replace")
        text = re.sub(r"//[^\n]*", " ", text)
        text = expand_macros(text)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            tokens = re.findall(r"\[[^\]]*\]|\w+|[;,()]", match.group(2))
            direction = None
            for token in tokens:
                if token in ("input", "output", "inout"):
                    direction = token
                elif token in (";", ")"):
                    direction = None
                elif direction and re.match(r"^[A-Za-z_]\w*$", token) and token not in ("wire", "reg", "logic"):
                    pins[token] = direction
            directions[match.group(1)] = pins
    return directions


class Netlist:
    def __init__(self, path, top, directions):
        modules = checklib.read_netlist(path)
        self.top = checklib.top_module(modules, top)
        module = modules[self.top]
        if any(cell in modules for cell, _, _ in module["instances"]):
            raise checklib.CheckError("the netlist is hierarchical; write it flat from the database")
        self.module = module
        self.parent = {}
        for left, right in module["assigns"]:
            if not re.match(r"^\d+'[bh]", right):
                self.union(left.replace(" ", ""), right.replace(" ", ""))
        self.cells = {}
        self.loads = {}
        for cell, name, pins in module["instances"]:
            base = checklib.CELL_RE.match(cell)
            base = base.group("base") if base else cell
            model = VT_RE.sub(r"\1_ASAP7_75t_R", cell)
            if model not in directions:
                raise checklib.CheckError(f"no simulation model for cell {cell} ({name})")
            connections = {pin: self.find(net.replace(" ", "")) for pin, net in pins.items()}
            self.cells[name] = (base, connections)
            for pin, net in connections.items():
                if directions[model].get(pin) == "input":
                    self.loads.setdefault(net, []).append((name, pin))

    def find(self, net):
        net = net[1:] if net.startswith("\\") else net
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def next_targets(self, net, ports):
        """Scan inputs and ports reached from a net through buffers and inverters."""
        targets = []
        frontier = [(self.find(net), 0)]
        seen = set()
        while frontier:
            current, parity = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in ports:
                targets.append(("port", ports[current], parity))
            for name, pin in self.loads.get(current, []):
                base, connections = self.cells[name]
                if BUFFER_RE.match(base) and pin == "A":
                    frontier.append((connections["Y"], parity))
                elif INVERTER_RE.match(base) and pin == "A":
                    frontier.append((connections["Y"], parity ^ 1))
                elif FLOP_RE.match(base) and pin == "SI":
                    targets.append(("flop", name, parity))
        return targets


def bits(module, name):
    width = module["widths"].get(name)
    if width is None:
        return [name]
    high, low = width
    step = 1 if high >= low else -1
    return [f"{name}[{bit}]" for bit in range(low, high + step, step)]


def trace_chains(netlist, scan_in, scan_out):
    module = netlist.module
    for port in (scan_in, scan_out):
        if port not in module["widths"]:
            raise checklib.CheckError(f"the netlist has no port {port}")
    outputs = {netlist.find(bit): bit for bit in bits(module, scan_out)}
    chains = []
    used = set()
    for start in bits(module, scan_in):
        flops = []
        parity = 0
        net = start
        while True:
            targets = netlist.next_targets(net, outputs)
            if len(targets) != 1:
                where = f"after {flops[-1]}" if flops else f"at {start}"
                found = ", ".join(f"{kind} {name}" for kind, name, _ in targets) or "nothing"
                raise checklib.CheckError(f"chain from {start} {where} reaches {found}, not one scan input or scan output")
            kind, name, inversions = targets[0]
            parity ^= inversions
            if kind == "port":
                break
            base, connections = netlist.cells[name]
            if FALL_SCAN_RE.match(base) or not RISE_SCAN_RE.match(base):
                raise checklib.CheckError(f"chain from {start} reaches {name} ({base}), not a rising-edge scan flop")
            if name in used:
                raise checklib.CheckError(f"scan flop {name} is on two chains or on a loop")
            if connections.get("SE") is None:
                raise checklib.CheckError(f"scan flop {name} has no SE connection")
            used.add(name)
            flops.append(name)
            # the ASAP7 scan flop has only QN, so every stage inverts
            parity ^= 1
            net = connections["QN"]
        chains.append({"in": start, "out": name, "flops": flops, "parity": parity})
    outs = [chain["out"] for chain in chains]
    if len(set(outs)) != len(outs):
        raise checklib.CheckError("two chains end on one scan output")
    unchained = sorted(name for name, (base, _) in netlist.cells.items() if FLOP_RE.match(base) and name not in used)
    return chains, unchained


def write_testbench(path, netlist, clock, scan_enable, scan_in, scan_out, cycles, stimulus):
    module = netlist.module
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for port in module["ports"]:
        width = module["widths"].get(port)
        packed = f"[{width[0]}:{width[1]}] " if width else ""
        direction = module["directions"].get(port)
        if direction == "input":
            lines.append(f"  reg {packed}{port} = 0;")
        else:
            lines.append(f"  wire {packed}{port};")
        connections.append(f".{port}({port})")
    in_width = module["widths"][scan_in] or (0, 0)
    lines += [
        f"  reg [{in_width[0]}:{in_width[1]}] pattern [0:{cycles - 1}];",
        f"  {netlist.top} dut ({', '.join(connections)});",
        "  initial begin",
        f"    $readmemb(\"{stimulus}\", pattern);",
        f"    {scan_enable} = 1;",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        f"      #{SHIFT_PERIOD_NS / 4};",
        f"      $display(\"OUT %0d %b\", cycle, {scan_out});",
        f"      {scan_in} = pattern[cycle];",
        f"      #{SHIFT_PERIOD_NS / 4} {clock} = 1;",
        f"      #{SHIFT_PERIOD_NS / 2} {clock} = 0;",
        "    end",
        "    $display(\"SHIFT_DONE\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", nargs="?", type=Path,
                        help="stitched netlist (.v) or database (.odb) (default: 6_final.odb in the flow's results)")
    parser.add_argument("--top", help="top module (default: the one no other module uses)")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    design = args.design or checklib.RESULTS / "6_final.odb"
    out = checklib.BUILD / NAME
    out.mkdir(parents=True, exist_ok=True)
    macro_models = sorted((checklib.ROOT / "tb" / "models").glob("*.sv"))
    models = [STDCELL / name for name in COMBINATIONAL_MODELS] + [checklib.SCRIPTS / "seq_cells.v"] + macro_models

    try:
        if design.suffix == ".odb":
            netlist_path = out / (design.stem + ".v")
            env = {"CHECK_DB": checklib.need_file(design), "CHECK_NETLIST": netlist_path}
            checklib.run_openroad(checklib.SCRIPTS / "write_netlist.tcl", env, out / "write_netlist.log", threads=1)
        else:
            netlist_path = checklib.need_file(design)

        # the kit ships models for RVT names only, and the flavours share their function
        simulated = out / "netlist_rvt.v"
        simulated.write_text(VT_RE.sub(r"\1_ASAP7_75t_R", netlist_path.read_text(errors="replace")))

        netlist = Netlist(netlist_path, args.top, model_directions(models))
        chains, unchained = trace_chains(netlist, args.scan_in, args.scan_out)
    except checklib.CheckError as error:
        checklib.fail(NAME, error)

    longest = max(len(chain["flops"]) for chain in chains)
    cycles = longest + max(longest, 64) + 1
    generator = random.Random(args.seed)
    width = len(chains)
    patterns = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    # bit order follows the declared range, most significant first
    order = bits(netlist.module, args.scan_in)
    msb_first = list(range(width))
    high, low = netlist.module["widths"][args.scan_in] or (0, 0)
    if high >= low:
        msb_first.reverse()
    stimulus = out / "stimulus.txt"
    stimulus.write_text("".join("".join(str(row[i]) for i in msb_first) + "\n" for row in patterns))
    testbench = out / "scan_shift_tb.v"
    write_testbench(testbench, netlist, args.clock, args.scan_enable, args.scan_in, args.scan_out, cycles, stimulus)

    binary = out / "scan_shift.vvp"
    compile_log = out / "compile.log"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb", str(testbench), str(simulated)]
    command += [str(path) for path in models]
    with open(compile_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        checklib.fail(NAME, f"iverilog failed, see {compile_log}")
    sim_log = out / "simulation.log"
    with open(sim_log, "w") as log:
        result = subprocess.run(["vvp", "-n", str(binary)], stdout=log, stderr=subprocess.STDOUT, cwd=out)
    text = sim_log.read_text(errors="replace")
    if result.returncode != 0 or "SHIFT_DONE" not in text:
        checklib.fail(NAME, f"simulation did not finish, see {sim_log}")

    observed = {}
    out_order = bits(netlist.module, args.scan_out)
    out_high, out_low = netlist.module["widths"][args.scan_out] or (0, 0)
    for line in text.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "OUT":
            value = words[2]
            if out_high >= out_low:
                value = value[::-1]
            observed[int(words[1])] = dict(zip(out_order, value))
    if len(observed) != cycles:
        checklib.fail(NAME, f"{len(observed)} of {cycles} cycles observed, see {sim_log}")

    print(f"{NAME}: {netlist_path}, {len(chains)} chains, {cycles} shift cycles at {SHIFT_PERIOD_NS:.0f} ns")
    print(f"{'scan in':<14}{'scan out':<14}{'flops':>7}{'inverting':>11}{'checked':>9}{'wrong':>7}  result")
    misses = []
    for index, chain in enumerate(chains):
        length = len(chain["flops"])
        source = order.index(chain["in"])
        wrong = []
        for cycle in range(length, cycles):
            expected = str(patterns[cycle - length][source] ^ chain["parity"])
            got = observed[cycle][chain["out"]]
            if got != expected:
                wrong.append((cycle, got, expected))
        checked = cycles - length
        print(f"{chain['in']:<14}{chain['out']:<14}{length:>7}{'yes' if chain['parity'] else 'no':>11}"
              f"{checked:>9}{len(wrong):>7}  {'met' if not wrong else 'missed'}")
        if wrong:
            cycle, got, expected = wrong[0]
            misses.append(f"{chain['in']}: {len(wrong)} of {checked} bits wrong, first in cycle {cycle}: "
                          f"{got} where {expected} was shifted in {length} cycles before")
    if unchained:
        misses.append(f"{len(unchained)} flops are on no chain, first {unchained[0]}")
    return checklib.finish(NAME, misses)


if __name__ == "__main__":
    sys.exit(main())
