#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
import tomllib
from collections import defaultdict, deque
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SRAM_ENABLES = ("ce_in", "we_in")

# GROUPS
# Named instances (registers, macros, clock cells) take the group of the first rule that their
# name matches. Every other cell takes the cone group of the nearest named cell or port that it
# feeds, so the crossbars are the logic in front of the registers that they load.
# Each rule: group, instance pattern, cone group, and the cell pattern where one is needed.
CLOCK = ("clock nets", r"^(clkbuf|clkload|macro_clock_buffer|delaybuf)|\.u_cell$", "clock nets", None)
RULES = {
    "sgu_top": [
        CLOCK,
        ("queue SRAMs", r"^u_request_queue\.u_queue_", "request port and queue input", r"^fakeram"),
        ("request port and queue input", r"^(u_request_port|u_address_gen)\.|^u_request_queue\.stage_",
         "request port and queue input", None),
        ("queue control", r"^u_request_queue\.", "queue control", None),
        ("issue registers", r"^u_issue\.issue_", "slot crossbars", None),
        ("issue registers", r"^u_issue\.", "issue registers", None),
        ("return buffer", r"^u_return\.", "return buffer", None),
        ("APB, CSR and resets", r"^u_(csr|apb|core_reset|apb_reset)\.", "APB, CSR and resets", None),
        # The repeaters between the issue registers and the partition pins count with the
        # crossbar that they carry.
        ("partitions", r"", "slot crossbars", r"^sgu_partition$"),
    ],
    "sgu_partition": [
        CLOCK,
        ("bank SRAMs", r"^u_bank\d+\.u_ram\.", "combine stage", r"^fakeram"),
        ("bank queues", r"^u_bank\d+\.u_queue\.", "slot crossbars", None),
        ("combine stage", r"^u_bank\d+\.(read_|data_|memory_data|pending_|previous_)", "combine stage", None),
        ("slot crossbars", r"^slot_", "slot crossbars", None),
        ("result buffers and return select", r"^u_bank\d+\.(result_|gen_result)|^u_response_arbiter\.",
         "result buffers and return select", None),
    ],
}
OUTPUT_PORTS = {
    "sgu_top": [("return buffer", r"^ret_"), ("request port and queue input", r"^req_"),
                ("APB, CSR and resets", r"^apb_")],
    "sgu_partition": [("result buffers and return select", r"^slot_rsp_"), ("bank queues", r"^credit_return")],
}
ORDER = ["request port and queue input", "queue SRAMs", "queue control", "issue registers", "slot crossbars",
         "bank queues", "combine stage", "bank SRAMs", "result buffers and return select", "return buffer",
         "APB, CSR and resets", "clock nets", "partitions", "other"]


def read_table(path):
    if not path.exists():
        sys.exit(f"power_groups: {path} is missing")
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def bench_rates(log):
    """Accepted and issued rates of the stream from the bench's power virus line."""
    text = log.read_text()
    stream = re.search(r"^power virus: (\d+) scatter-add vectors in (\d+) cycles; fence latency (\d+) before "
                       r"and (\d+) after the stream, (\d+) idle$", text, re.M)
    run = re.search(r"^test power_virus: (\d+) cycles, (\d+) vectors accepted since the last reset", text, re.M)
    if not stream or not run or not re.search(r"^BENCH PASS$", text, re.M):
        sys.exit(f"power_groups: {log} lacks the bench's power virus, summary or pass line")
    vectors, cycles, before, after, _ = map(int, stream.groups())
    # The fence gathers wait behind the backlog, so a backlog shorter at the end by N vectors
    # means N more vectors issued than accepted over the stream.
    return {
        "stream_vectors": vectors,
        "accepted_per_cycle": vectors / cycles,
        "issued_per_cycle": (vectors + before - after) / cycles,
        "run_cycles": int(run.group(1)),
        "run_vectors": int(run.group(2)),
        "run_per_cycle": int(run.group(2)) / int(run.group(1)),
    }


def assign_groups(level, instances, pins, ports):
    groups, cones = {}, {}
    for name, cell in instances.items():
        for group, pattern, cone, cell_pattern in RULES[level]:
            if cell_pattern and not re.search(cell_pattern, cell):
                continue
            if re.search(pattern, name) or (group == "clock nets" and cell.startswith("ICG")):
                groups[name], cones[name] = group, cone
                break

    driver, inputs = {}, defaultdict(list)
    for pin in pins:
        if pin["direction"] == "output":
            driver[pin["net"]] = pin["instance"]
        elif pin["direction"] == "input":
            inputs[pin["instance"]].append(pin["net"])

    # Walk back from every named cell and output port at once, nearest first.
    pending = deque(groups)
    for port in ports:
        if port["direction"] != "output" or port["net"] not in driver:
            continue
        for group, pattern in OUTPUT_PORTS[level]:
            if re.search(pattern, port["port"]):
                source = driver[port["net"]]
                if source not in groups:
                    groups[source] = cones[source] = group
                    pending.append(source)
                break
    while pending:
        name = pending.popleft()
        for net in inputs[name]:
            source = driver.get(net)
            if source is not None and source not in groups:
                groups[source] = cones[source] = cones[name]
                pending.append(source)
    for name in instances:
        groups.setdefault(name, "other")
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(RULES))
    parser.add_argument("--folder", required=True, type=Path, help="tables of power_groups.tcl and the bench log")
    parser.add_argument("--period-ns", required=True, type=float)
    parser.add_argument("--block", action="append", default=[], metavar="CELL=JSON",
                        help="a hardened block counted at the total of its own groups file")
    parser.add_argument("--json", required=True, type=Path)
    args = parser.parse_args()
    period = args.period_ns * 1e-9

    rows = read_table(args.folder / "instances.tsv")
    pins = read_table(args.folder / "pins.tsv")
    ports = read_table(args.folder / "ports.tsv")
    rates = bench_rates(args.folder / "sim.log")
    limits = tomllib.loads((ROOT / f"signoff/{args.level}.limits.toml").read_text())
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    blocks = {}
    for entry in args.block:
        cell, path = entry.split("=", 1)
        blocks[cell] = json.loads(Path(path).read_text())["total_mw"]

    # Power
    instances, power = {}, {}
    for row in rows:
        if PHYSICAL.match(row["cell"]):
            continue
        try:
            values = [1000 * float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
        except ValueError:
            sys.exit(f"power_groups: unreadable power of {row['instance']}: {row}")
        instances[row["instance"]] = row["cell"]
        added = macro_mw.get(row["cell"], 0.0)
        if row["cell"] in blocks:
            added = blocks[row["cell"]] - values[3]
        power[row["instance"]] = values + [added]
    groups = assign_groups(args.level, instances, pins, ports)

    # Activity
    annotated = 0
    clocked = 0
    counted = 0
    toggles = defaultdict(list)
    duty = defaultdict(list)
    for pin in pins:
        if pin["instance"] not in instances:
            continue
        counted += 1
        annotated += pin["origin"] in ("vcd", "saif", "user")
        clocked += pin["origin"] == "clock"
        group = groups[pin["instance"]]
        sram = group in ("queue SRAMs", "bank SRAMs")
        if (sram and pin["pin"] in SRAM_ENABLES) or (not sram and pin["direction"] == "output"):
            toggles[group].append(float(pin["density"]) * period)
            if sram:
                duty[group].append(float(pin["duty"]))
    if counted == 0:
        sys.exit("power_groups: no signal pins in pins.tsv")

    summary = {"level": args.level, "bench": rates, "macro_mw": macro_mw, "block_mw": blocks,
               "annotated_pct": 100.0 * annotated / counted,
               "clock_pct": 100.0 * clocked / counted,
               "pins": counted, "groups": {}}
    for group in ORDER:
        members = [name for name in instances if groups[name] == group]
        if not members:
            continue
        sums = [sum(power[name][k] for name in members) for k in range(5)]
        summary["groups"][group] = {
            "cells": len(members),
            "internal_mw": sums[0], "switching_mw": sums[1], "leakage_mw": sums[2], "liberty_mw": sums[3],
            "added_mw": sums[4], "total_mw": sums[3] + sums[4],
            "toggles_per_cycle": sum(toggles[group]) / len(toggles[group]) if toggles[group] else None,
            "enable_duty": sum(duty[group]) / len(duty[group]) if duty[group] else None,
        }
    summary["liberty_mw"] = sum(g["liberty_mw"] for g in summary["groups"].values())
    summary["added_mw"] = sum(g["added_mw"] for g in summary["groups"].values())
    summary["total_mw"] = summary["liberty_mw"] + summary["added_mw"]

    print(f"{args.level}: bench accepted {rates['accepted_per_cycle']:.3f} and issued {rates['issued_per_cycle']:.3f} "
          f"vectors a cycle over the {rates['stream_vectors']}-vector stream; {rates['run_vectors']} vectors in "
          f"{rates['run_cycles']} cycles over the run ({rates['run_per_cycle']:.3f})")
    print(f"{args.level}: {summary['annotated_pct']:.2f}% of {counted} pins annotated from the activity, "
          f"{summary['clock_pct']:.2f}% on ungated clock nets take the clock's own")
    print(f"{'group':34s} {'cells':>6s} {'toggles':>8s} {'duty':>6s} {'Liberty':>9s} {'added':>7s} {'total':>8s} {'share':>6s}")
    for group, entry in summary["groups"].items():
        rate = "" if entry["toggles_per_cycle"] is None else f"{entry['toggles_per_cycle']:.3f}"
        enable = "" if entry["enable_duty"] is None else f"{entry['enable_duty']:.3f}"
        print(f"{group:34s} {entry['cells']:6d} {rate:>8s} {enable:>6s} {entry['liberty_mw']:9.3f} "
              f"{entry['added_mw']:7.3f} {entry['total_mw']:8.3f} {100 * entry['total_mw'] / summary['total_mw']:5.1f}%")
    print(f"{'total':34s} {len(instances):6d} {'':8s} {'':6s} {summary['liberty_mw']:9.3f} "
          f"{summary['added_mw']:7.3f} {summary['total_mw']:8.3f}")
    args.json.write_text(json.dumps(summary, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
