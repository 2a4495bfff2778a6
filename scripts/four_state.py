#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import ROOT, cell_models, drivers, read_netlists, simulate  # noqa: E402

BUFFER = re.compile(r"(BUF|HB)")


def reset_tree(module, port):
    """Nets fed by the reset port through buffers, inverters and registers, with their value
    once the reset is released."""
    loads = {}
    for name, (cell, pins) in module.instances.items():
        for pin, nets in pins.items():
            for net in nets:
                loads.setdefault(net, []).append((name, cell, pin))
    tree = {port: 1}
    pending = [port]
    while pending:
        net = pending.pop()
        for name, cell, pin in loads.get(net, []):
            cell_pins = module.instances[name][1]
            if BUFFER.match(cell) and pin == "A":
                output, value = cell_pins["Y"][0], tree[net]
            elif cell.startswith("INV") and pin == "A":
                output, value = cell_pins["Y"][0], 1 - tree[net]
            elif re.match(r"S?DF", cell) and pin == "D" and "QN" in cell_pins:
                output, value = cell_pins["QN"][0], 1 - tree[net]
            else:
                continue
            if output not in tree:
                tree[output] = value
                pending.append(output)
    return tree


def cut_reset(netlist, out, level, register, port):
    """Bad input: the gate closest to the register's D pin that takes the reset gets the
    released value in its place."""
    modules = read_netlists([netlist])
    module = modules[level]
    tree = reset_tree(module, port)
    driver = drivers(modules, module)
    matches = [name for name in module.instances if name == register or name.startswith(register + "$")]
    if len(matches) != 1:
        raise SystemExit(f"{register}: {len(matches)} registers match")
    frontier = [module.instances[matches[0]][1]["D"][0]]
    for _ in range(4):
        following = []
        for net in frontier:
            if net not in driver:
                continue
            gate, _, _ = driver[net]
            cell, pins = module.instances[gate]
            if re.match(r"S?DF", cell):
                continue
            for pin, nets in pins.items():
                if pin != "Y" and nets and nets[0] in tree:
                    text = Path(netlist).read_text()
                    pattern = re.compile(r"(\s\\?" + re.escape(gate) + r"\s+\([^;]*?\." + pin + r"\()[^)]*\)", re.S)
                    text, count = pattern.subn(rf"\g<1>1'b{tree[nets[0]]})", text, count=1)
                    assert count == 1
                    Path(out).write_text(text)
                    print(f"reset of {matches[0]} removed: {cell} {gate}/{pin} tied to 1'b{tree[nets[0]]} in {out}")
                    return
                if pin != "Y":
                    following += nets
        frontier = following
    raise SystemExit(f"{matches[0]}: no reset within four gates of its D pin")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["sgu_partition", "sgu_top"])
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then its blocks'")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--cycles", type=int, default=600, help="core cycles checked after reset")
    parser.add_argument("--cut-reset", metavar="REGISTER", help="write a netlist without this register's reset, then stop")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)

    if args.cut_reset:
        cut_reset(args.netlist[0], args.out / "cut_reset.v", args.level, args.cut_reset, "rst_n")
        return 0

    bench = f"four_state_{args.level.removeprefix('sgu_')}_tb"
    files = cell_models(args.out.parent / "cells") + sorted((ROOT / "rtl/macros").glob("*.sv"))
    files += [Path(p).resolve() for p in reversed(args.netlist)]
    passed = simulate(files, [ROOT / "rtl/sgu_pkg.sv", ROOT / f"tests/{bench}.sv"], bench, args.out, args.seed,
                      [f"+cycles={args.cycles}"], "FOUR STATE PASS")
    print(f"four-state {args.level}: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
