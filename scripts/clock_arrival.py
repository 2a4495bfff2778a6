#!/usr/bin/env python3
import argparse
import statistics
import sys

FIELDS = {
    "corner": 1,
    "mean": 2,
    "group": 11,
    "pin": 5,
    "partition_tree": 7,
    "split": 7,
    "hold": 24,
    "margin": 4,
    "setup": 8,
    "setup_point": 4,
    "setup_branch": 3,
    "setup_leaf": 5,
    "end": 0,
}

HOLD_COLUMNS = [
    "kind", "start", "end", "slack", "launch_early", "capture_late", "crpr", "skew", "derate_unshared",
    "derate_shared", "spread_unshared", "spread_shared", "uncertainty", "library", "capture_vs_mean",
    "launch_vs_mean", "requirement", "data", "block_arc", "block_derate", "hold_fix", "data_without_fix",
    "hold_cells", "shared",
]

class FactsError(Exception):
    pass


def read_facts(path):
    facts = {kind: [] for kind in FIELDS}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise FactsError(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split("\t")
        kind, values = words[0], words[1:]
        if kind not in FIELDS or len(values) != FIELDS[kind]:
            raise FactsError(f"{path}:{number}: unparsed line: {line}")
        facts[kind].append(values)
    for kind in ("corner", "mean", "group", "hold", "setup", "end"):
        if not facts[kind]:
            raise FactsError(f"{path}: no {kind} lines, so the measurement did not finish")
    return facts


def table(title, headers, rows):
    print(f"\n{title}\n")
    print("| " + " | ".join(headers) + " |")
    print("|" + "|".join("---" for _ in headers) + "|")
    for row in rows:
        print("| " + " | ".join(f"{cell:.1f}" if isinstance(cell, float) else str(cell) for cell in row) + " |")


def insertion_tables(corners):
    rows = []
    for corner, facts in corners.items():
        mean = float(facts["mean"][0][1])
        for values in facts["group"]:
            name, count, *times = values
            times = [float(time) for time in times]
            rows.append([name, corner, count, *times, times[1] - mean])
    table("Insertion delay (ps): midway, early and late arrival at the clock pins",
          ["group", "corner", "count", "mid min", "mid mean", "mid max", "early min", "early mean",
           "early max", "late min", "late mean", "late max", "mean - register mean"], rows)

    rows = []
    for corner, facts in corners.items():
        mean = float(facts["mean"][0][1])
        for role, name, early, late, middle in facts["pin"]:
            rows.append([role, name, corner, float(early), float(late), float(middle), float(middle) - mean])
    table("Clock pins (ps)", ["role", "pin", "corner", "early", "late", "mid", "mid - register mean"], rows)

    rows = []
    for corner, facts in corners.items():
        mean = float(facts["mean"][0][1])
        for name, slew, low, high, first, last, middle in facts["partition_tree"]:
            rows.append([name, corner, float(slew), float(low), float(high), float(first), float(last),
                         float(middle), float(middle) - mean])
    table("Partition insertion delay from its view (ps): clock tree path at the pin's slew, added to the pin's mid arrival",
          ["partition", "corner", "pin slew", "tree min", "tree max", "internal min", "internal max",
           "internal mid", "internal mid - register mean"], rows)

    rows = []
    for corner, facts in corners.items():
        for group, gate, count, pin, early, late, middle in facts["split"]:
            rows.append([group, gate, count, corner, pin, float(early), float(late), float(middle)])
    table("Where the clock paths of a group part (last pin that all share)",
          ["group", "clock gate", "registers", "corner", "pin", "early", "late", "mid"], rows)


def hold_tables(corner, facts):
    paths = [dict(zip(HOLD_COLUMNS, values)) for values in facts["hold"]]
    numeric = HOLD_COLUMNS[3:23]
    for path in paths:
        for column in numeric:
            path[column] = float(path[column])
    shown = numeric
    for kind in ("port", "partition"):
        rows = [[path["start"], path["end"].rsplit("/", 1)[0], *[path[column] for column in shown], path["shared"]]
                for path in paths if path["kind"] == kind]
        table(f"Hold from {kind} at {corner} (ps)", ["start", "end", *shown, "shared to"], rows)

    rows = []
    for kind in ("port", "partition"):
        chosen = [path for path in paths if path["kind"] == kind]
        for label, pick in (("mean", statistics.mean), ("min", min), ("max", max)):
            rows.append([kind, label, len(chosen), *[pick(path[column] for path in chosen) for column in shown]])
    table(f"Hold totals at {corner} (ps)", ["from", "statistic", "paths", *shown], rows)
    return paths


def setup_tables(corner, facts):
    start, end, slack, middle, offset, early, reference_late, apart = facts["setup"][0]
    table(f"Setup at {corner} (ps)",
          ["start", "end", "slack", "capture mid", "capture mid - register mean", "capture early",
           "reference late", "capture early - reference late"],
          [[start, end, float(slack), float(middle), float(offset), float(early), float(reference_late),
            float(apart)]])
    table("Setup path cells", ["pin", "cell", "delay", "arrival"],
          [[pin, cell, float(delay), float(time)] for pin, cell, delay, time in facts["setup_point"]])
    table("Capture clock branch", ["pin", "cell", "mid arrival"],
          [[pin, cell, float(middle)] for pin, cell, middle in facts["setup_branch"]])
    leaves = sorted(facts["setup_leaf"], key=lambda values: -float(values[2]))
    table("Tree leaves near the capture register, latest first, and the latest leaf of its gate",
          ["leaf", "distance (um)", "mid arrival", "clock gate", "relation"],
          [[leaf, float(distance), float(middle), gate, relation] for leaf, distance, middle, gate, relation in leaves])


def group(facts, wanted):
    for name, count, *times in facts["group"]:
        if name == wanted:
            return int(count), [float(time) for time in times]
    raise FactsError(f"no {wanted} group")


def spread_ratio(facts):
    # Early to late spread of the registers' clock arrival per ps of midway arrival
    count, times = group(facts, "registers")
    return (times[7] - times[4]) / times[1]


def estimates(paths, hold_facts, setup_facts, shifts, shortenings):
    # A clock pin that arrives a ps earlier at midway arrives half the spread ratio more than
    # that earlier when late and less when early. Input registers may move only as far as the
    # 47 ps window around the mean allows for each of them.
    hold_ratio = spread_ratio(hold_facts)
    setup_ratio = spread_ratio(setup_facts)
    hold_margins = [float(slack) for side, slack, *_ in hold_facts["margin"] if side == "hold"]
    setup_margins = [float(slack) for side, slack, *_ in setup_facts["margin"] if side == "setup"]
    ports = [path for path in paths if path["kind"] == "port"]
    partitions = [path for path in paths if path["kind"] == "partition"]

    # The reference pin follows the mean, which the moved registers draw earlier too.
    share = group(hold_facts, "input_registers")[0] / group(hold_facts, "registers")[0]
    rows = []
    for shift in shifts:
        removed = [(1 + hold_ratio / 2) * min(shift, 47.0 + path["capture_vs_mean"])
                   - (1 - hold_ratio / 2) * share * shift for path in ports]
        left = [path["requirement"] - cut for path, cut in zip(ports, removed)]
        met = sum(path["data_without_fix"] >= need for path, need in zip(ports, left))
        hold_lost = sum(slack < (1 - hold_ratio / 2) * shift for slack in hold_margins)
        setup_lost = sum(slack < (1 - setup_ratio / 2) * shift for slack in setup_margins)
        rows.append([f"input registers {shift:g} ps early", statistics.mean(removed), statistics.mean(left),
                     f"{met} of {len(ports)}", hold_lost, setup_lost])

    # A shorter tree moves the reference pin and the capture register alike, and with no CRPR
    # credit between them only the spread goes. Below the partitions' split the partition's
    # launch stays put and the capture moves whole.
    for shortening in shortenings:
        port_cut = hold_ratio * shortening
        met = sum(path["data_without_fix"] >= path["requirement"] - port_cut for path in ports)
        rows.append([f"top tree {shortening:g} ps shorter, ports", port_cut,
                     statistics.mean(path["requirement"] - port_cut for path in ports), f"{met} of {len(ports)}",
                     "-", "-"])
        partition_cut = (1 + hold_ratio / 2) * shortening
        rows.append([f"register branches {shortening:g} ps shorter, partitions", partition_cut,
                     statistics.mean(path["requirement"] - partition_cut for path in partitions), "-", "-", "-"])
    table(f"Estimates: hold requirement removed (ps), spread ratio {hold_ratio:.3f} at the hold corner",
          ["change", "removed (mean)", "requirement left (mean)", "port paths met without hold cells",
           "launched hold endpoints below 0", "captured setup endpoints below 0"], rows)

    rows = [["hold from input registers", len(hold_margins), min(hold_margins, default="-")],
            ["setup into input registers", len(setup_margins), min(setup_margins, default="-")]]
    table("Endpoints near their limit that an earlier input register clock moves (ps)",
          ["margin", "endpoints listed", "worst slack"], rows)


def main():
    parser = argparse.ArgumentParser(description="Tables from the clock arrival facts of one or more corners.")
    parser.add_argument("facts", nargs="+", help="facts file of clock_arrival.tcl, one a corner")
    parser.add_argument("--hold-corner", default="fast")
    parser.add_argument("--setup-corner", default="slow")
    parser.add_argument("--shift", type=float, nargs="*", default=[10, 20, 30, 47])
    parser.add_argument("--shorten", type=float, nargs="*", default=[10, 25, 50])
    args = parser.parse_args()

    corners = {}
    try:
        for path in args.facts:
            facts = read_facts(path)
            corners[facts["corner"][0][0]] = facts
    except FactsError as error:
        print(f"CLOCK ARRIVAL REPORT FAIL: {error}")
        return 1
    for corner in (args.hold_corner, args.setup_corner):
        if corner not in corners:
            print(f"CLOCK ARRIVAL REPORT FAIL: no facts for the {corner} corner")
            return 1

    insertion_tables(corners)
    paths = hold_tables(args.hold_corner, corners[args.hold_corner])
    setup_tables(args.setup_corner, corners[args.setup_corner])
    try:
        estimates(paths, corners[args.hold_corner], corners[args.setup_corner], args.shift, args.shorten)
    except FactsError as error:
        print(f"CLOCK ARRIVAL REPORT FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
