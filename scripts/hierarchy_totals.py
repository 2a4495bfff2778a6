#!/usr/bin/env python3
"""Count placed cells, macros and the SLVT share over the whole hierarchy."""

import argparse
import collections
import re
import sys

# TARGETS
PLANNED_CELLS = 113000
PLANNED_MACROS = 38
SLVT_LIMIT_PCT = 32.0
PARTITION_COPIES = 4

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")


def count_def(path):
    """Masters of every placed component of a DEF."""
    masters = collections.Counter()
    unplaced = 0
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS"):
                inside = True
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-":
                continue
            if not re.search(r"\+ (PLACED|FIXED|COVER)", " ".join(words)):
                unplaced += 1
            masters[words[2]] += 1
    if not masters:
        sys.exit(f"hierarchy_totals: no components in {path}")
    return masters, unplaced


def summarize(masters):
    cells = 0
    slvt = 0
    macros = collections.Counter()
    for master, count in masters.items():
        flavour = FLAVOUR.search(master)
        if not flavour:
            macros[master] += count
            continue
        if PHYSICAL.match(master):
            continue
        cells += count
        if flavour.group(1) == "SL":
            slvt += count
    return cells, slvt, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="the partition's placed DEF")
    parser.add_argument("--top", required=True, help="the top's placed DEF")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    partition, partition_unplaced = count_def(args.partition)
    top, top_unplaced = count_def(args.top)
    partition_cells, partition_slvt, partition_macros = summarize(partition)
    top_cells, top_slvt, top_macros = summarize(top)

    copies = top_macros.pop("sgu_partition", 0)
    total_cells = top_cells + copies * partition_cells
    total_slvt = top_slvt + copies * partition_slvt
    total_macros = sum(top_macros.values()) + copies * sum(partition_macros.values())
    slvt_pct = 100.0 * total_slvt / total_cells if total_cells else 0.0

    failures = []
    if copies != PARTITION_COPIES:
        failures.append(f"{copies} partition copies at the top, expected {PARTITION_COPIES}")
    if partition_unplaced or top_unplaced:
        failures.append(f"unplaced components: {partition_unplaced} in the partition, {top_unplaced} in the top")
    if total_macros != PLANNED_MACROS:
        failures.append(f"{total_macros} SRAM macros, expected {PLANNED_MACROS}")
    if slvt_pct > SLVT_LIMIT_PCT:
        failures.append(f"SLVT share {slvt_pct:.1f}% over {SLVT_LIMIT_PCT:.0f}%")

    lines = [
        f"partition cells {partition_cells} (SLVT {partition_slvt}), macros {dict(partition_macros)}",
        f"top cells {top_cells} (SLVT {top_slvt}), macros {dict(top_macros)}, partition copies {copies}",
        f"placed cells {total_cells} against the planned {PLANNED_CELLS} ({100.0 * total_cells / PLANNED_CELLS - 100:+.1f}%)",
        f"SRAM macros {total_macros} (planned {PLANNED_MACROS})",
        f"SLVT share {slvt_pct:.1f}% (at most {SLVT_LIMIT_PCT:.0f}%)",
    ]
    lines += [f"FAIL {text}" for text in failures]
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
