#!/usr/bin/env python3
import argparse
import csv
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parent.parent

# Cells that carry no function are left out of the lists.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KINDS = [
    ("clock buffer", re.compile(r"^(clkbuf|clkload|macro_clock_buffer|delaybuf)"), None),
    ("clock gate", None, re.compile(r"^ICG")),
    ("SRAM pins", None, re.compile(r"^fakeram")),
    ("partition pins", None, re.compile(r"^sgu_partition$")),
    ("port buffer", re.compile(r"^(input|output)\d+$"), None),
    ("repair buffer", re.compile(r"^(rebuffer|hold|eco_hold|load_slew|max_length|split|wire)\d+"), None),
    ("crossbar register", re.compile(r"^(u_issue\.issue_|slot_)"), None),
    ("register", re.compile(r"\$_(S?DFFE?_|DFF_)"), None),
]


def classify(name, master):
    for kind, name_pattern, master_pattern in KINDS:
        if (name_pattern and name_pattern.search(name)) or (master_pattern and master_pattern.search(master)):
            return kind
    return "logic"


def read_masters(def_path):
    """Instance to master from the DEF's components."""
    masters = {}
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                masters[fields[1].replace("\\", "")] = fields[2]
    if not masters:
        sys.exit(f"ir_hot_spots: no components in {def_path}")
    return masters


def read_pins(path, net, supply):
    rows = []
    with open(path) as handle:
        for record in csv.DictReader(handle):
            try:
                voltage = float(record["Voltage"])
                x, y = float(record["X location"]), float(record["Y location"])
            except (KeyError, TypeError, ValueError):
                sys.exit(f"ir_hot_spots: unreadable line in {path}: {record}")
            drop = supply - voltage if net == "VDD" else voltage
            rows.append((x, y, 100.0 * drop / supply, record["Instance"].replace("\\", "")))
    if not rows:
        sys.exit(f"ir_hot_spots: no pin voltages in {path}")
    return rows


def find_windows(rows, window, ring, excess_pct, floor_pct):
    """Windows of window x window um, on a 1 um step, whose mean drop stands above the median of
    the 1 um bins in the ring around them by excess_pct and whose worst pin is above floor_pct."""
    x = numpy.array([row[0] for row in rows])
    y = numpy.array([row[1] for row in rows])
    drop = numpy.array([row[2] for row in rows])
    columns, lines = int(x.max()) + 2, int(y.max()) + 2
    column, line = x.astype(int), y.astype(int)
    sums = numpy.zeros((lines, columns))
    counts = numpy.zeros((lines, columns))
    worst = numpy.zeros((lines, columns))
    numpy.add.at(sums, (line, column), drop)
    numpy.add.at(counts, (line, column), 1)
    numpy.maximum.at(worst, (line, column), drop)
    bin_mean = numpy.where(counts > 0, sums / numpy.maximum(counts, 1), numpy.nan)

    def box_sum(table, size):
        padded = numpy.zeros((table.shape[0] + 1, table.shape[1] + 1))
        padded[1:, 1:] = table.cumsum(0).cumsum(1)
        return padded[size:, size:] - padded[:-size, size:] - padded[size:, :-size] + padded[:-size, :-size]

    window_sum = box_sum(sums, window)
    window_count = box_sum(counts, window)
    flagged = []
    for top in range(window_sum.shape[0]):
        for left in range(window_sum.shape[1]):
            if window_count[top, left] == 0:
                continue
            block = worst[top:top + window, left:left + window]
            peak = block.max()
            if peak < floor_pct:
                continue
            mean = window_sum[top, left] / window_count[top, left]
            outer = bin_mean[max(0, top - ring):top + window + ring, max(0, left - ring):left + window + ring].copy()
            outer[min(ring, top):min(ring, top) + window, min(ring, left):min(ring, left) + window] = numpy.nan
            surround = outer[~numpy.isnan(outer)]
            if surround.size == 0:
                continue
            median = float(numpy.median(surround))
            if mean - median > excess_pct:
                flagged.append((left, top, mean, median, peak))
    return flagged


def merge(flagged, window):
    """Windows that touch form one spot, which keeps the figures of its strongest window."""
    spots = []
    for left, top, mean, median, peak in flagged:
        spot = {"box": [left, top, left + window, top + window], "mean": mean, "median": median}
        for other in [other for other in spots if spot["box"][0] <= other["box"][2] and other["box"][0] <= spot["box"][2]
                      and spot["box"][1] <= other["box"][3] and other["box"][1] <= spot["box"][3]]:
            spots.remove(other)
            box = [min(spot["box"][0], other["box"][0]), min(spot["box"][1], other["box"][1]),
                   max(spot["box"][2], other["box"][2]), max(spot["box"][3], other["box"][3])]
            if other["mean"] - other["median"] > spot["mean"] - spot["median"]:
                spot = dict(other)
            spot["box"] = box
        spots.append(spot)
    return spots


def write_bad_copy(source, out, net, supply, x, y, drop_pct):
    """A copy of a voltage file in which the pins within 1.5 um of x, y drop drop_pct."""
    raised = 0
    with open(source) as handle, open(out, "w", newline="") as copy:
        reader = csv.DictReader(handle)
        writer = csv.DictWriter(copy, fieldnames=reader.fieldnames)
        writer.writeheader()
        for record in reader:
            if abs(float(record["X location"]) - x) <= 1.5 and abs(float(record["Y location"]) - y) <= 1.5:
                drop = drop_pct / 100.0 * supply
                record["Voltage"] = f"{supply - drop if net == 'VDD' else drop:.6f}"
                raised += 1
            writer.writerow(record)
    if raised == 0:
        sys.exit(f"ir_hot_spots: no pins near {x}, {y} in {source}")
    print(f"{out}: {raised} pins near ({x}, {y}) raised to {drop_pct:.3f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True, type=Path, help="the level's final DEF")
    parser.add_argument("--voltages", required=True, nargs="+", type=Path, help="NET.voltage.csv of the ir check")
    parser.add_argument("--supply", type=float, default=0.7, help="supply of the power corner, in volts")
    parser.add_argument("--window", type=int, default=4, help="window side, um")
    parser.add_argument("--ring", type=int, default=8, help="ring width around the window, um")
    parser.add_argument("--excess", type=float, default=5.0,
                        help="mean drop over the ring's median, in percent of the level's limit")
    parser.add_argument("--floor", type=float, default=50.0,
                        help="worst pin drop in the window, in percent of the level's limit")
    parser.add_argument("--cells", type=int, default=6, help="cells listed by kind in each spot")
    parser.add_argument("--bad-copy", type=Path, metavar="CSV",
                        help="write a copy of the first voltage file with a cluster raised to 90%% of the limit, then stop")
    parser.add_argument("--at", type=float, nargs=2, metavar=("X", "Y"), help="the bad copy's cluster, um")
    args = parser.parse_args()

    limits = tomllib.loads((ROOT / f"signoff/{args.level}.limits.toml").read_text())
    limit = limits["limits"]["ir_drop_pct"]
    if args.bad_copy:
        if not args.at:
            sys.exit("ir_hot_spots: --bad-copy needs --at")
        write_bad_copy(args.voltages[0], args.bad_copy, args.voltages[0].name.split(".")[0], args.supply,
                       *args.at, 0.9 * limit)
        return 0
    masters = read_masters(args.def_path)
    excess_pct = args.excess / 100.0 * limit
    floor_pct = args.floor / 100.0 * limit
    print(f"{args.level}: limit {limit}% of {args.supply} V; a hot spot is a {args.window} um window standing "
          f"{excess_pct:.3f}% over the median of its {args.ring} um ring, with a pin above {floor_pct:.3f}%")

    found = 0
    for path in args.voltages:
        net = path.name.split(".")[0]
        if net not in ("VDD", "VSS"):
            sys.exit(f"ir_hot_spots: {path} names no supply net")
        rows = read_pins(path, net, args.supply)
        spots = merge(find_windows(rows, args.window, args.ring, excess_pct, floor_pct), args.window)
        print(f"{net}: {len(rows)} pins, worst {max(row[2] for row in rows):.3f}%, {len(spots)} hot spots")
        for spot in sorted(spots, key=lambda spot: -spot["mean"]):
            x0, y0, x1, y1 = spot["box"]
            inside = [row for row in rows if x0 <= row[0] < x1 and y0 <= row[1] < y1]
            kinds = Counter()
            worst_of = {}
            for x, y, drop, name in inside:
                master = masters.get(name)
                if master is None:
                    sys.exit(f"ir_hot_spots: {name} of {path} is not in {args.def_path}")
                if PHYSICAL.match(master) or name.startswith("PHY_EDGE"):
                    continue
                if name not in worst_of or drop > worst_of[name][0]:
                    worst_of[name] = (drop, master)
            for name, (drop, master) in worst_of.items():
                kinds[classify(name, master)] += 1
            listed = sorted(worst_of.items(), key=lambda item: -item[1][0])[:args.cells]
            peak = max((row for row in inside if row[3] in worst_of), key=lambda row: row[2], default=None)
            if peak is None:
                sys.exit(f"ir_hot_spots: the spot at x {x0}-{x1} um y {y0}-{y1} um holds no functional cell")
            print(f"HOT SPOT {args.level} {net} x {x0}-{x1} um y {y0}-{y1} um: worst {peak[2]:.3f}% at {peak[3]} "
                  f"({peak[0]:.2f}, {peak[1]:.2f}), window mean {spot['mean']:.3f}% over ring median "
                  f"{spot['median']:.3f}% ({100 * (spot['mean'] - spot['median']) / limit:.1f}% of the limit)")
            print("  cells: " + ", ".join(f"{count} {kind}" for kind, count in kinds.most_common()))
            for name, (drop, master) in listed:
                print(f"  {name} {master} {classify(name, master)} {drop:.3f}%")
            found += 1

    if found:
        print(f"IR HOT SPOTS FAIL: {found} at {args.level}")
        return 1
    print(f"IR HOT SPOTS PASS: none at {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
