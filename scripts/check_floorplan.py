#!/usr/bin/env python3
"""Hold a placed DEF and the level's flow settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_GLOBS = [
    f"{FLOW_HOME}/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef",
    f"{FLOW_HOME}/platforms/asap7/lef/fakeram7_*.lef",
]

# TARGETS
# Utilization is the specification's 56% of the core, counted as cells, taps and macros.
# Global placement comes before the repair that adds up to two points, so the window is
# 53% to 58%.
TARGETS = {
    "sgu_partition": {
        "utilization": (53.0, 58.0),
        "routing_layer": "M6",
        "scan_chains": 10,
        "scan_length": 1000,
    },
    "sgu_top": {
        "routing_layer": "M7",
        "scan_chains": 61,
        "scan_length": 1000,
    },
}

SUPPLY_NETS = {"VDD", "VSS"}


class Failures:
    def __init__(self):
        self.items = []

    def check(self, ok, text):
        if not ok:
            self.items.append(text)
        print(("pass  " if ok else "FAIL  ") + text)


def read_lef_sizes(extra_lefs):
    sizes = {}
    paths = [p for pattern in LEF_GLOBS for p in glob.glob(pattern)] + extra_lefs
    if not paths:
        sys.exit("check_floorplan: no LEF found under " + FLOW_HOME)
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [float(n) for n in re.findall(r"-?\d+", stripped)]
                    design["die"] = numbers[:4]
                elif stripped.startswith("ROW "):
                    words = stripped.split()
                    design.setdefault("rows", []).append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
                elif stripped.split()[:1] in (["COMPONENTS"], ["PINS"], ["NETS"]):
                    section = stripped.split()[0]
                continue
            if stripped.startswith("END " + section):
                section = None
                statement = ""
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            text, statement = statement.strip(), ""
            if not text.startswith("-"):
                continue
            if section == "COMPONENTS":
                words = text.split()
                name, master = words[1], words[2]
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                if place:
                    design["components"][name] = (master, float(place.group(2)), float(place.group(3)), place.group(4))
                else:
                    design["components"][name] = (master, None, None, None)
            elif section == "PINS":
                name = text.split()[1]
                layer = re.search(r"\+ LAYER (\w+)", text)
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                special = "+ SPECIAL" in text
                design["pins"][name] = (layer.group(1) if layer else None,
                                        float(place.group(2)) if place else None,
                                        float(place.group(3)) if place else None, special)
            elif section == "NETS":
                name = text.split()[1]
                design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", text)
    for key in ("dbu", "die"):
        if key not in design:
            sys.exit(f"check_floorplan: {path} has no {key}")
    return design


def unescape(name):
    return name.replace("\\", "")


def check_utilization(design, sizes, target, failures):
    dbu = design["dbu"]
    rows = design.get("rows", [])
    if not rows:
        failures.check(False, "utilization: the DEF has no rows")
        return
    site_width = rows[0][3] / dbu
    row_height = 0.27
    core_x0 = min(r[0] for r in rows) / dbu
    core_y0 = min(r[1] for r in rows) / dbu
    core_x1 = max(r[0] / dbu + r[2] * site_width for r in rows)
    core_y1 = max(r[1] for r in rows) / dbu + row_height
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    used = 0.0
    unknown = set()
    for master, *_ in design["components"].values():
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        used += width * height
    failures.check(not unknown, f"utilization: every master has a size ({len(unknown)} unknown: {sorted(unknown)[:3]})")
    utilization = 100.0 * used / core_area
    low, high = target
    failures.check(low <= utilization <= high,
                   f"utilization {utilization:.1f}% of a {core_x1 - core_x0:.2f} x {core_y1 - core_y0:.2f} um core, target {low}% to {high}%")


def macros_of(design, sizes):
    found = {}
    for name, (master, x, y, orient) in design["components"].items():
        if master.startswith("fakeram") or master == "sgu_partition":
            found[unescape(name)] = (master, x, y, orient)
    return found


def footprint(master, x, y, orient, sizes, dbu):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def check_keepouts(design, sizes, settings, failures):
    dbu = design["dbu"]
    halo = [float(v) for v in settings.get("MACRO_PLACE_HALO", "0 0").split()]
    boxes = []
    for name, (master, x, y, orient) in macros_of(design, sizes).items():
        left, bottom, right, top = footprint(master, x, y, orient, sizes, dbu)
        boxes.append((name, left - halo[0], bottom - halo[1], right + halo[0], top + halo[1]))
    intruders = []
    for name, (master, x, y, orient) in design["components"].items():
        if x is None or master.startswith(("fakeram", "sgu_partition", "TAPCELL")):
            continue
        if master not in sizes:
            continue
        cx = x / dbu + sizes[master][0] / 2
        cy = y / dbu + sizes[master][1] / 2
        for box in boxes:
            if box[1] < cx < box[3] and box[2] < cy < box[4]:
                intruders.append((unescape(name), box[0]))
                break
    failures.check(not intruders,
                   f"keep-outs: no cell inside the {halo[0]} x {halo[1]} um halo of a macro ({len(intruders)} found{': ' + str(intruders[:3]) if intruders else ''})")


def check_partition(design, sizes, settings, failures):
    dbu = design["dbu"]
    die = [v / dbu for v in design["die"]]
    width = die[2] - die[0]

    # Pins: signal pins on the bottom edge, in the half toward the die centre
    wrong = []
    for name, (layer, x, y, special) in design["pins"].items():
        if special or name in SUPPLY_NETS:
            continue
        if x is None or y / dbu > die[1] + 1.08 or x / dbu < die[0] + width / 2:
            wrong.append(name)
    failures.check(not wrong, f"pin side: signal pins on the right half of the bottom edge ({len(wrong)} elsewhere{': ' + str(wrong[:3]) if wrong else ''})")

    # Macros: eight bank SRAMs along the top edge, in pairs facing a shared channel
    macros = macros_of(design, sizes)
    banks = sorted(n for n in macros if re.match(r"u_bank\d\.", n))
    failures.check(len(banks) == 8, f"macros: eight bank SRAMs found ({len(banks)})")
    top_edge = max(r[1] for r in design["rows"]) / dbu + 0.27
    for name in banks:
        master, x, y, orient = macros[name]
        bank = int(re.match(r"u_bank(\d)", name).group(1))
        expected = "FN" if bank % 2 == 0 else "N"
        _, _, _, top = footprint(master, x, y, orient, sizes, dbu)
        failures.check(orient == expected and top_edge - top <= 3.0,
                       f"macro {name}: {orient} with its top {top_edge - top:.2f} um below the core edge (expected {expected}, within 3 um)")


def check_top(design, sizes, settings, failures):
    dbu = design["dbu"]
    die = [v / dbu for v in design["die"]]
    west = ("req_", "ret_", "clk", "rst_n")
    south = ("apb_", "pclk", "presetn", "scan_", "test_mode")
    wrong = []
    for name, (layer, x, y, special) in design["pins"].items():
        if special or name in SUPPLY_NETS:
            continue
        if x is None:
            wrong.append(name)
        elif name.startswith(west) and x / dbu > die[0] + 1.08:
            wrong.append(name)
        elif name.startswith(south) and y / dbu > die[1] + 1.08:
            wrong.append(name)
    failures.check(not wrong, f"pin sides: request, return and core clock west, APB and test south ({len(wrong)} elsewhere{': ' + str(wrong[:3]) if wrong else ''})")

    macros = macros_of(design, sizes)
    corners = {"u_partition0": ("N", "west", "north"), "u_partition1": ("FN", "east", "north"),
               "u_partition2": ("FS", "west", "south"), "u_partition3": ("S", "east", "south")}
    boxes = {}
    for name, (orient, side_x, side_y) in corners.items():
        if name not in macros:
            failures.check(False, f"partition {name} placed")
            continue
        master, x, y, placed = macros[name]
        box = footprint(master, x, y, placed, sizes, dbu)
        boxes[name] = box
        flush_x = box[0] - die[0] if side_x == "west" else die[2] - box[2]
        flush_y = box[1] - die[1] if side_y == "south" else die[3] - box[3]
        failures.check(placed == orient and flush_x <= 0.01 and flush_y <= 0.01,
                       f"partition {name}: {placed} at the {side_y}{side_x} corner, {flush_x:.2f} and {flush_y:.2f} um from the edges (expected {orient}, flush)")
    if len(boxes) == 4:
        channel = boxes["u_partition1"][0] - boxes["u_partition0"][2]
        failures.check(0 < channel <= 10.0, f"channel between the partition columns {channel:.2f} um (at most 10)")
    queues = sorted(n for n in macros if n.startswith("u_request_queue") or "u_queue_" in n)
    failures.check(len(queues) == 6, f"macros: six queue SRAMs found ({len(queues)})")
    # Each slice's pair faces its own channel: even k mirrored (pins east), odd k upright (pins
    # west) to its east at the same height, with no other queue SRAM between them.
    for name in queues:
        orient = macros[name][3]
        expected = "FN" if "even" in name else "N"
        failures.check(orient == expected, f"macro {name}: {orient}, pins facing its pair's channel (expected {expected})")
    spans = {}
    for name in queues:
        match = re.search(r"u_queue_(even|odd)([0-2])", name)
        if match:
            master, x, y, placed = macros[name]
            spans[match.group(1) + match.group(2)] = footprint(master, x, y, placed, sizes, dbu)
    for index in range(3):
        even, odd = spans.get(f"even{index}"), spans.get(f"odd{index}")
        if even is None or odd is None:
            failures.check(False, f"queue SRAM pair {index}: even{index} and odd{index} found")
            continue
        between = [n for n, box in spans.items() if n not in (f"even{index}", f"odd{index}")
                   and box[0] < odd[0] and box[2] > even[2]]
        failures.check(even[2] < odd[0] and abs(even[1] - odd[1]) < 0.01 and not between,
                       f"queue SRAM pair {index}: odd{index} {odd[0] - even[2]:.2f} um east of even{index} at the same height"
                       f" with {len(between)} SRAMs between (expected a channel and none)")


def check_chains(design, target, failures):
    flops = {unescape(n) for n, (m, *_) in design["components"].items() if m.startswith("SDFH")}
    masters = {unescape(n): m for n, (m, *_) in design["components"].items()}
    sinks_of = design["nets"]
    net_of_pin = {}
    for net, connections in sinks_of.items():
        for instance, pin in connections:
            net_of_pin[(unescape(instance), pin)] = net

    # What a net reaches through buffers and inverters: flop scan inputs, a partition's scan
    # input (whose chain continues at its scan output of the same index) or a scan_out port.
    def reached(net, depth=0):
        found = []
        for instance, pin in sinks_of.get(net, []):
            name = unescape(instance)
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("out", pin))
            elif pin == "SI" and name in flops:
                found.append(("flop", name))
            elif masters.get(name) == "sgu_partition" and pin.startswith("scan_in"):
                found.append(("partition", (name, pin.replace("scan_in", "scan_out"))))
            elif depth < 6 and pin == "A" and masters.get(name, "").startswith(("BUF", "HB", "INV")):
                if (name, "Y") in net_of_pin:
                    found += reached(net_of_pin[(name, "Y")], depth + 1)
        return found

    seen = set()
    lengths = []
    broken = []
    ports = sorted(p for p in design["pins"] if p.startswith("scan_in"))
    for port in ports:
        net = net_of_pin.get(("PIN", port))
        length = 0
        ended = False
        for _ in range(len(flops) + 100):
            if net is None:
                break
            hops = [hop for hop in reached(net) if hop[0] != "out"] or reached(net)
            if len(hops) != 1:
                break
            kind, name = hops[0]
            if kind == "out":
                ended = True
                break
            if kind == "partition":
                net = net_of_pin.get(name)
                continue
            if name in seen:
                break
            seen.add(name)
            length += 1
            net = net_of_pin.get((name, "QN")) or net_of_pin.get((name, "Q"))
        if not ended:
            broken.append(port)
        lengths.append(length)
    failures.check(not broken, f"scan: every chain runs from its scan_in to a scan_out ({len(broken)} broken{': ' + str(broken[:3]) if broken else ''})")
    failures.check(len(lengths) == target["scan_chains"], f"scan: {len(lengths)} chains (expected {target['scan_chains']})")
    longest = max(lengths) if lengths else 0
    failures.check(longest <= target["scan_length"], f"scan: longest chain {longest} flops of this level (at most {target['scan_length']})")
    missing = flops - seen
    failures.check(not missing and flops, f"scan: {len(seen)} of {len(flops)} scan flops on a chain")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as a partition's abstract")
    args = parser.parse_args()

    target = TARGETS[args.level]
    settings = read_config(args.config)
    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    failures = Failures()

    failures.check(settings.get("MAX_ROUTING_LAYER") == target["routing_layer"],
                   f"routing: top signal layer {settings.get('MAX_ROUTING_LAYER')} (expected {target['routing_layer']})")
    if "utilization" in target:
        check_utilization(design, sizes, target["utilization"], failures)
    check_keepouts(design, sizes, settings, failures)
    if args.level == "sgu_partition":
        check_partition(design, sizes, settings, failures)
    else:
        check_top(design, sizes, settings, failures)
    check_chains(design, target, failures)

    if failures.items:
        print(f"check_floorplan: {len(failures.items)} failed")
        sys.exit(1)
    print("check_floorplan: all passed")


if __name__ == "__main__":
    main()
