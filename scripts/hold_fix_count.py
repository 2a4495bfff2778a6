#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys

HEADER = ["name", "master", "origin", "class", "endpoint", "startpoint", "slack_ps", "method"]
ORIGINS = {
    "hold": "repair after the tree",
    "eco": "hold ECO",
    "resized": "resized by the ECO",
}
CLASSES = {
    "request_port": "request port inputs",
    "other_port": "APB and other ports",
    "scan": "scan",
    "partition_return": "returns from partitions",
    "top_register": "between top registers",
    "queue_sram": "from queue SRAMs",
    "other": "other",
    "unclassified": "unclassified",
}
METHODS = {"trace", "through", "none"}
FINISHED = re.compile(r"^hold fix count finished: (\d+) cells$")


def read_log(path, failures):
    facts = {"port_buffers": [], "others": []}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        failures.append(f"no session log: {error}")
        return facts
    for line in lines:
        match = re.match(r"^hold fix cells by name: hold (\d+), eco (\d+), port buffers (\d+)$", line)
        if match:
            facts["hold"], facts["eco"], facts["port_count"] = map(int, match.groups())
        match = re.match(r"^resized cells: (\d+) of (\d+) compared", line)
        if match:
            facts["resized"] = int(match.group(1))
        if line.startswith("resized cells: not counted"):
            facts["resized"] = None
            facts["resized_note"] = "resized cells not counted: no database before the ECO was given"
        match = re.match(r"^port buffer: (\S+) (\S+)$", line)
        if match:
            facts["port_buffers"].append(match.group(1))
        match = re.match(r"^other path: (\S+)$", line)
        if match:
            facts["others"].append(match.group(1))
        match = re.match(r"^instances: (\d+) in all, (\d+) without fill and taps, (\d+) not placed$", line)
        if match:
            facts["all_insts"], facts["logic_insts"], facts["unplaced"] = map(int, match.groups())
        match = re.match(r"^hold endpoints: (\d+), worst hold slack (\S+) ps$", line)
        if match:
            facts["endpoints"] = int(match.group(1))
            facts["worst"] = float(match.group(2))
        match = FINISHED.match(line)
        if match:
            facts["finished"] = int(match.group(1))
    if "finished" not in facts:
        failures.append("the timing session did not finish (no final line in its log)")
    for key, text in [("hold", "hold fix names"), ("resized", "resized cells"),
                      ("all_insts", "instance counts"), ("endpoints", "hold endpoints")]:
        if key not in facts:
            failures.append(f"no {text} line in the log")
    if "port_count" in facts and facts["port_count"] != len(facts["port_buffers"]):
        failures.append(f"{facts['port_count']} port buffers counted, {len(facts['port_buffers'])} listed")
    return facts


def read_csv(path, failures):
    rows = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        failures.append(f"no CSV: {error}")
        return rows
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            failures.append(f"CSV header is {header}, expected {HEADER}")
            return rows
        names = set()
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(HEADER):
                failures.append(f"CSV line {number} has {len(fields)} fields: {','.join(fields)}")
                continue
            row = dict(zip(HEADER, fields))
            problems = []
            if not row["name"] or row["name"] in names:
                problems.append("empty or repeated name")
            if row["origin"] not in ORIGINS:
                problems.append(f"origin {row['origin']}")
            if row["class"] not in CLASSES:
                problems.append(f"class {row['class']}")
            if row["method"] not in METHODS:
                problems.append(f"method {row['method']}")
            if row["class"] != "unclassified":
                try:
                    float(row["slack_ps"])
                except ValueError:
                    problems.append(f"slack {row['slack_ps']!r}")
                if not row["endpoint"] or not row["startpoint"]:
                    problems.append("no endpoint or startpoint")
            if problems:
                failures.append(f"CSV line {number} malformed ({', '.join(problems)})")
                continue
            names.add(row["name"])
            rows.append(row)
    return rows


def table(rows):
    counts = collections.Counter((row["origin"], row["class"]) for row in rows)
    classes = [key for key in CLASSES if any(counts[origin, key] for origin in ORIGINS)
               or key not in ("other", "unclassified")]
    width = max(len(text) for text in CLASSES.values())
    lines = [f"{'class':<{width}}" + "".join(f"{origin:>9}" for origin in ORIGINS) + f"{'total':>9}"]
    for key in classes:
        values = [counts[origin, key] for origin in ORIGINS]
        lines.append(f"{CLASSES[key]:<{width}}" + "".join(f"{value:>9}" for value in values)
                     + f"{sum(values):>9}")
    totals = [sum(counts[origin, key] for key in CLASSES) for origin in ORIGINS]
    lines.append(f"{'total':<{width}}" + "".join(f"{value:>9}" for value in totals) + f"{sum(totals):>9}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Hold fix cells of the top by path class.")
    parser.add_argument("--csv", required=True, help="cell list written by hold_fix_count.tcl")
    parser.add_argument("--log", required=True, help="log of the timing session")
    parser.add_argument("--max", type=int, required=True, help="most hold fix cells allowed")
    parser.add_argument("--report", help="text report to write")
    args = parser.parse_args()

    failures = []
    facts = read_log(args.log, failures)
    rows = read_csv(args.csv, failures)

    # COUNTS AGAINST NAMES
    by_origin = collections.Counter(row["origin"] for row in rows)
    for origin in ORIGINS:
        expected = facts.get(origin)
        if expected is not None and by_origin[origin] != expected:
            failures.append(f"{by_origin[origin]} {origin} rows in the CSV, {expected} instances by name")
    total = len(rows)
    if "finished" in facts and facts["finished"] != total:
        failures.append(f"{total} rows in the CSV, {facts['finished']} cells in the log")
    unclassified = [row["name"] for row in rows if row["class"] == "unclassified"]
    if unclassified:
        failures.append(f"{len(unclassified)} cells unclassified: {' '.join(unclassified[:10])}")
    if total > args.max:
        failures.append(f"{total} hold fix cells, more than {args.max}")

    # REPORT
    lines = ["Hold fix cells by origin and class of the worst hold path through them", ""]
    lines += table(rows)
    lines.append("")
    if "resized_note" in facts:
        lines.append(facts["resized_note"])
    ports = facts["port_buffers"]
    lines.append(f"Port buffers (electrical, not counted): {len(ports)}"
                 + (f" ({' '.join(ports)})" if ports else ""))
    if "all_insts" in facts:
        lines.append(f"Instances: {facts['all_insts']} in all, {facts['logic_insts']} without fill and taps,"
                     f" {facts['unplaced']} not placed")
        if facts["logic_insts"]:
            lines.append(f"Hold fix cells: {100.0 * total / facts['logic_insts']:.1f}% of the cells without fill and taps")
    if "endpoints" in facts:
        lines.append(f"Hold endpoints: {facts['endpoints']}, worst hold slack {facts['worst']:.2f} ps")
    methods = collections.Counter(row["method"] for row in rows)
    lines.append(f"Found by fan-out trace: {methods['trace']}, by path search: {methods['through']}")
    others = [row["name"] for row in rows if row["class"] == "other"]
    if sorted(others) != sorted(facts["others"]):
        failures.append(f"{len(others)} cells of class other in the CSV, {len(facts['others'])} in the log")
    if others:
        lines.append(f"Cells on paths of no listed class ({len(others)}): {' '.join(others)}")
    lines.append("")
    if failures:
        lines += [f"  {failure}" for failure in failures]
        lines.append(f"HOLD FIX COUNT FAIL: {total} cells, at most {args.max}, {len(failures)} faults")
    else:
        lines.append(f"HOLD FIX COUNT PASS: {total} cells, at most {args.max}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
