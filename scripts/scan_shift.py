#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_MODELS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}      # name -> direction
        self.widths = {}     # bus name -> (msb, lsb)
        self.instances = {}  # name -> (cell, {pin: [nets, msb first]})

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def read_netlists(paths):
    modules = {}
    for path in paths:
        tokens = TOKEN.findall(Path(path).read_text())
        position = 0
        while position < len(tokens):
            if tokens[position] == "module":
                position = parse_module(tokens, position + 1, modules)
            else:
                position += 1
    return modules


def parse_module(tokens, position, modules):
    module = Module(tokens[position].lstrip("\\"))
    modules[module.name] = module
    while tokens[position] != ";":
        position += 1
    position += 1
    while tokens[position] != "endmodule":
        word = tokens[position]
        if word in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position].lstrip("\\")
                    if word != "wire":
                        module.ports[name] = word
                    if width:
                        module.widths[name] = width
                position += 1
            position += 1
        elif word == "assign":
            raise SystemExit(f"{module.name}: assign statements are not handled")
        else:
            position = parse_instance(tokens, position, module)
    return position + 1


def parse_net(tokens, position, module):
    """One connection expression: a net, a bit, a constant or a concatenation."""
    if tokens[position] == "{":
        nets = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = parse_net(tokens, position, module)
            nets += part
        return nets, position + 1
    if tokens[position] == ")":
        return [], position
    name = tokens[position].lstrip("\\")
    position += 1
    if tokens[position] == "[":
        name = f"{name}[{tokens[position + 1]}]"
        return [name], position + 3
    return module.bits(name), position


def parse_instance(tokens, position, module):
    cell = tokens[position].lstrip("\\")
    name = tokens[position + 1].lstrip("\\")
    position += 2
    assert tokens[position] == "(", f"unexpected text near {cell} {name}"
    position += 1
    pins = {}
    while tokens[position] != ")":
        if tokens[position] == ",":
            position += 1
            continue
        assert tokens[position] == ".", f"positional connection at {name}"
        pin = tokens[position + 1]
        nets, position = parse_net(tokens, position + 3, module)
        assert tokens[position] == ")"
        pins[pin] = nets
        position += 1
    module.instances[name] = (cell, pins)
    return position + 2


def is_output(modules, cell, pin):
    if cell in modules:
        return modules[cell].ports.get(pin) == "output"
    return pin in OUTPUT_PINS


def drivers(modules, module):
    table = {}
    for name, (cell, pins) in module.instances.items():
        for pin, nets in pins.items():
            if is_output(modules, cell, pin):
                for bit, net in enumerate(reversed(nets)):
                    table[net] = (name, pin, bit)
    return table


def is_scan_flop(cell):
    return cell.startswith("SDF")


# CHAIN TRACE
def trace_chains(modules, top):
    """Length, inversion and flops of every chain of module top, from its scan outputs back."""
    module = modules[top]
    driver = drivers(modules, module)
    blocks = {cell: trace_chains(modules, cell) for cell, _ in module.instances.values() if cell in modules}
    chains = []
    for index, out_net in enumerate(reversed(module.bits("scan_out"))):
        net, parity, flops = out_net, 0, []
        while not re.fullmatch(r"scan_in\[\d+\]", net):
            if net not in driver:
                raise SystemExit(f"chain {index}: net {net} has no driver, the chain is cut")
            name, pin, bit = driver[net]
            cell, pins = module.instances[name]
            if cell in blocks and pin == "scan_out":
                inner = blocks[cell][bit]
                parity ^= inner["parity"]
                flops += [f"{name}/{flop}" for flop in inner["flops"]]
                net = list(reversed(pins["scan_in"]))[bit]
            elif is_scan_flop(cell) and pin == "QN":
                parity ^= 1
                flops.append(name)
                if not pins.get("SI"):
                    raise SystemExit(f"chain {index}: scan input of {name} is open, the chain is cut")
                net = pins["SI"][0]
            elif re.match(r"(BUF|HB)", cell) and pin == "Y":
                net = pins["A"][0]
            elif cell.startswith("INV") and pin == "Y":
                parity ^= 1
                net = pins["A"][0]
            else:
                raise SystemExit(f"chain {index}: {cell} {name}/{pin} on the scan path")
            if re.fullmatch(r"1'b[01]", net or ""):
                raise SystemExit(f"chain {index}: tied to {net} at {name}, the chain is cut")
        source = int(re.search(r"\d+", net).group())
        if source != index:
            raise SystemExit(f"chain {index}: starts at scan_in[{source}]")
        chains.append({"index": index, "length": len(flops), "parity": parity, "flops": flops[::-1]})

    scan_flops = {name for name, (cell, _) in module.instances.items() if is_scan_flop(cell)}
    for cell in blocks:
        for name, (inst_cell, _) in module.instances.items():
            if inst_cell == cell:
                scan_flops |= {f"{name}/{flop}" for chain in blocks[cell] for flop in chain["flops"]}
    stitched = [flop for chain in chains for flop in chain["flops"]]
    if len(stitched) != len(set(stitched)):
        raise SystemExit(f"{top}: a scan flop sits on two chains")
    missing = scan_flops - set(stitched)
    if missing:
        raise SystemExit(f"{top}: {len(missing)} scan flops on no chain, first {sorted(missing)[0]}")
    return chains


def cut_link(netlist, out, chain, chains):
    """Bad input: the scan input of the middle flop of one chain is left open."""
    flop = chains[chain]["flops"][chains[chain]["length"] // 2]
    if "/" in flop:
        raise SystemExit("cut a chain of the level's own flops")
    text = Path(netlist).read_text()
    pattern = re.compile(r"(\s\\?" + re.escape(flop) + r"\s+\([^;]*?\.SI\()[^)]*\)", re.S)
    text, count = pattern.subn(r"\1)", text, count=1)
    if count != 1:
        raise SystemExit(f"flop {flop} not found in {netlist}")
    Path(out).write_text(text)
    print(f"cut chain {chain} at {flop} (position {chains[chain]['length'] // 2}) into {out}")


# SIMULATION FILES
def cell_models(folder):
    """The kit's models are RVT only, so the other flavours are copies under their own names.

    The kit repeats its user-defined primitives in several files, so every primitive is kept
    once, in the RVT copy."""
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    folder.mkdir(parents=True, exist_ok=True)
    primitive = re.compile(r"^primitive\s+(\w+).*?^endprimitive\s*$", re.S | re.M)
    seen = set()

    def keep_first(match):
        if match.group(1) in seen:
            return ""
        seen.add(match.group(1))
        return match.group(0)

    rvt = ""
    for group in KIT_MODELS:
        rvt += primitive.sub(keep_first, next(kit.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v")).read_text()) + "\n"
    files = []
    for flavour in ("R", "L", "SL"):
        text = rvt if flavour == "R" else re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", primitive.sub("", rvt))
        path = folder / f"asap7_cells_{flavour}.v"
        path.write_text(text)
        files.append(path)
    return files


def simulate(libraries, sources, bench, out, seed, plusargs, pass_line):
    """Runs the bench; passes only on exit 0 with the bench's own pass line."""
    listing = out / "files.f"
    listing.write_text("\n".join(["-nospecify"] + [f"-v {f}" for f in libraries] + [str(f) for f in sources]) + "\n")
    command = shlex.split(os.environ.get("SIM_CMD", "")) + ["-f", str(listing), "--top", bench,
                                                           "--seed", str(seed)] + plusargs
    if not command[0]:
        raise SystemExit("SIM_CMD is not set")
    start = time.time()
    with open(out / "sim.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=out).returncode
    text = (out / "sim.log").read_text()
    lines = text.splitlines()
    print("\n".join(line for line in lines if re.search(r"error|FAIL|PASS|mismatch", line, re.I))[:4000])
    print(f"simulation: exit {status}, {time.time() - start:.0f} s, log {out / 'sim.log'}")
    return status == 0 and any(line.startswith(pass_line) for line in lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["sgu_partition", "sgu_top"])
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then its blocks'")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--chains", type=Path, help="expected chains from an earlier trace")
    parser.add_argument("--cut", type=int, metavar="CHAIN", help="write a netlist with this chain cut, then stop")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)

    # Trace
    start = time.time()
    modules = read_netlists(args.netlist)
    if args.chains:
        chains = [dict(zip(("index", "length", "parity"), map(int, line.split())))
                  for line in args.chains.read_text().splitlines() if line and not line.startswith("#")]
        print(f"chains taken from {args.chains}, not traced")
    else:
        chains = trace_chains(modules, args.level)
    table = args.out / "chains.txt"
    table.write_text("# chain length inversion\n" +
                     "".join(f"{c['index']} {c['length']} {c['parity']}\n" for c in chains))
    lengths = [c["length"] for c in chains]
    print(f"{args.level}: {len(chains)} chains, {sum(lengths)} flops, length {min(lengths)} to {max(lengths)}, "
          f"{sum(c['parity'] for c in chains)} inverting, traced in {time.time() - start:.0f} s")
    if args.cut is not None:
        cut_link(args.netlist[0], args.out / "cut.v", args.cut, chains)
        return 0

    # Simulate
    bench = f"scan_shift_{args.level.removeprefix('sgu_')}_tb"
    files = cell_models(args.out.parent / "cells") + sorted((ROOT / "rtl/macros").glob("*.sv"))
    files += [Path(p).resolve() for p in reversed(args.netlist)]
    files.append(ROOT / "tests/scan_shift_checker.sv")
    pattern_length = max(lengths) + 37
    plusargs = [f"+chains={table.resolve()}", f"+pattern_length={pattern_length}"]
    passed = simulate(files, [ROOT / f"tests/{bench}.sv"], bench, args.out, args.seed, plusargs, "SCAN SHIFT PASS")
    print(f"scan shift {args.level}: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
