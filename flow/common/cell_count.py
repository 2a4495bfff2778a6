"""Count the cells of a gate netlist by kind and threshold voltage."""
import argparse
import collections
import re
import sys

KINDS = [
    ("scan flops", r"^SDF"),
    ("flops", r"^(DFF|ASYNC_DFF)"),
    ("latches", r"^(DHL|DLL)"),
    ("clock gates", r"^ICG"),
    ("buffers and inverters", r"^(BUF|INV|CKINV|HB)"),
    ("taps and fill", r"^(TAPCELL|FILLER|DECAP)"),
    ("ties", r"^TIE"),
]
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("--stage", default="netlist")
    parser.add_argument("--max-slvt", type=float, default=0.32)
    args = parser.parse_args()

    cells = collections.Counter()
    for match in INSTANCE.finditer(open(args.netlist).read()):
        if match.group(1) not in KEYWORDS:
            cells[match.group(1)] += 1

    kinds = collections.Counter()
    flavours = collections.Counter()
    for cell, count in cells.items():
        flavour = re.search(r"_ASAP7_75t_(L|R|SL|SRAM)$", cell)
        if not flavour:
            kinds["macros"] += count
            continue
        flavours[flavour.group(1)] += count
        kind = next((name for name, pattern in KINDS if re.match(pattern, cell)), "logic")
        kinds[kind] += count

    physical = kinds["taps and fill"]
    standard = sum(flavours.values()) - physical
    slvt = flavours["SL"] / standard if standard else 0.0
    lines = [f"stage {args.stage}",
             f"standard cells {standard} (taps and fill {physical} not counted)",
             f"macros {kinds['macros']}"]
    lines += [f"  {name} {kinds[name]}" for name, _ in KINDS if kinds[name]] + [f"  logic {kinds['logic']}"]
    lines += [f"flavour {name} {flavours[name]}" for name in ("L", "R", "SL") if flavours[name]]
    lines.append(f"SLVT share {100 * slvt:.1f}% (limit {100 * args.max_slvt:.0f}%)")
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if standard == 0:
        sys.exit(f"{args.netlist}: no standard cells found")
    if slvt > args.max_slvt:
        sys.exit(f"SLVT share {100 * slvt:.1f}% is over the limit")


if __name__ == "__main__":
    main()
