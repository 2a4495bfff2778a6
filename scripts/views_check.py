#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "fast")
MODES = ("func", "shift")


class CannotRead(Exception):
    pass


# PORTS
# Every view is reduced to {port: (direction, bits)}, bits being None for a scalar port and the
# sorted bit indices for a bus.
def add_bit(ports, name, direction, view):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    base, bit = (match[1], int(match[2])) if match else (name, None)
    old_direction, bits = ports.get(base, (direction, [] if bit is not None else None))
    if old_direction != direction:
        raise CannotRead(f"{view}: bits of {base} differ in direction")
    if bit is not None:
        if bits is None:
            raise CannotRead(f"{view}: {base} is both a scalar and a bus")
        bits = sorted(set(bits) | {bit})
    ports[base] = (direction, bits)


def describe(bits):
    return "a scalar" if bits is None else f"{len(bits)} bits [{max(bits)}:{min(bits)}]"


# LEF
def read_lef(path):
    text = path.read_text()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S)
    if not macro:
        raise CannotRead(f"{path}: no MACRO")
    body = macro[2]
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise CannotRead(f"{path}: no SIZE")
    ports = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)", pin, re.M)
        if use and use[1] in ("POWER", "GROUND"):
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin, re.M)
        if not direction:
            raise CannotRead(f"{path}: pin {name} has no DIRECTION")
        add_bit(ports, name, direction[1].lower(), "LEF")
    if not ports:
        raise CannotRead(f"{path}: no signal pins")
    return macro[1], (float(size[1]), float(size[2])), ports


# LIBERTY
TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_groups(path):
    """The library as nested (kind, name, attributes, groups) tuples."""
    tokens = [token for token in TOKEN.findall(path.read_text())
              if token.strip() and token != "\\\n" and not token.startswith("/*")]
    position = 0

    def group(kind, name):
        nonlocal position
        attributes, groups = {}, []
        while position < len(tokens) and tokens[position] != "}":
            word = tokens[position]
            if tokens[position + 1] == ":":
                end = tokens.index(";", position + 2)
                attributes[word] = " ".join(tokens[position + 2:end]).strip('"')
                position = end + 1
            elif tokens[position + 1] == "(":
                end = tokens.index(")", position + 2)
                arguments = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    groups.append(group(word, arguments[0] if arguments else ""))
                    position += 1
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
            else:
                raise CannotRead(f"{path}: cannot read the statement at '{word}'")
        return kind, name, attributes, groups

    if len(tokens) < 4 or tokens[0] != "library" or tokens[4] != "{":
        raise CannotRead(f"{path}: no library group")
    position = 5
    return group("library", tokens[2].strip('"'))


def read_liberty(path, cell_name):
    _, _, _, groups = liberty_groups(path)
    types = {name: attributes for kind, name, attributes, _ in groups if kind == "type"}
    cells = [entry for entry in groups if entry[0] == "cell" and entry[1] == cell_name]
    if len(cells) != 1:
        raise CannotRead(f"{path}: no cell {cell_name}")
    _, _, attributes, members = cells[0]
    ports, clocks = {}, set()
    for kind, name, pin_attributes, inner in members:
        if kind == "pin":
            add_bit(ports, name, pin_attributes["direction"], "Liberty")
            if pin_attributes.get("clock") == "true":
                clocks.add(name)
        elif kind == "bus":
            bus_type = types.get(pin_attributes.get("bus_type"))
            if not bus_type:
                raise CannotRead(f"{path}: bus {name} has no type")
            low, high = sorted((int(bus_type["bit_from"]), int(bus_type["bit_to"])))
            ports[name] = (pin_attributes["direction"], list(range(low, high + 1)))
            for bit_kind, bit_name, bit_attributes, _ in inner:
                if bit_kind == "pin" and bit_attributes.get("direction", ports[name][0]) != ports[name][0]:
                    raise CannotRead(f"{path}: bits of {name} differ in direction")
    area = float(attributes["area"]) if "area" in attributes else None
    return ports, clocks, area


# NETLIST
def read_netlist(path, module_name, blocks):
    """The module's ports, and the pin widths of each instance of a block: {instance: (block, {pin: width})}."""
    text = path.read_text()
    module = re.search(rf"^module\s+{re.escape(module_name)}\s*\((.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise CannotRead(f"{path}: no module {module_name}")
    body = module[1]
    ports, widths = {}, {}
    for kind, low_high, names in re.findall(r"^\s*(input|output|inout|wire)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        for name in names.replace(",", " ").split():
            bits = None
            if low_high:
                first, last = map(int, re.findall(r"\d+", low_high))
                bits = list(range(min(first, last), max(first, last) + 1))
            widths[name] = 1 if bits is None else len(bits)
            if kind != "wire":
                ports[name] = (kind, bits)
    instances = {}
    for match in re.finditer(rf"^\s*({'|'.join(map(re.escape, blocks))})\s+(\\\S+\s|\S+)\s*\(", body, re.M):
        end = body.index(");", match.end())
        # An escaped name ends at white space and may hold any other character, so each one is
        # replaced by a plain name before the connections are split.
        connections = re.sub(r"\\\S+\s", "n ", body[match.end():end])
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            pins[pin] = sum(item_width(item.strip(), widths) for item in expression.strip("{} \n").split(",")
                            if item.strip())
        instances[match[2].strip()] = (match[1], pins)
    return ports, instances


def item_width(item, widths):
    if match := re.fullmatch(r"(\d+)'[bhdoBHDO]\w+", item):
        return int(match[1])
    if match := re.fullmatch(r"\S+\s*\[(\d+):(\d+)\]", item):
        return abs(int(match[1]) - int(match[2])) + 1
    if re.fullmatch(r"\S+\s*\[\d+\]", item):
        return 1
    return widths.get(item, 1)


# DEF
def read_def(path):
    units, die, ports = None, None, {}
    with path.open() as lines:
        in_pins = False
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [tuple(map(int, pair)) for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                xs, ys = [x for x, _ in points], [y for _, y in points]
                die = (max(xs) - min(xs), max(ys) - min(ys))
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins and line.lstrip().startswith("- "):
                pin = re.match(r"\s*-\s+(\S+).*?\+\s+DIRECTION\s+(\w+)(?:.*?\+\s+USE\s+(\w+))?", line)
                if pin and pin[3] not in ("POWER", "GROUND"):
                    add_bit(ports, pin[1].replace("\\", ""), pin[2].lower(), "DEF")
    if units is None or die is None or not ports:
        raise CannotRead(f"{path}: no units, die area or pins")
    return (die[0] / units, die[1] / units), ports


# SDC
def read_clock_ports(path):
    ports = set()
    for line in path.read_text().splitlines():
        if line.startswith("create_clock"):
            found = re.search(r"\[get_ports\s+\{?([^}\]]+)\}?\]", line)
            if not found:
                raise CannotRead(f"{path}: a clock without a port: {line}")
            ports.update(found[1].split())
    if not ports:
        raise CannotRead(f"{path}: no create_clock")
    return ports


# COMPARISON
def compare(reference, other, view):
    failures = []
    for name in sorted(set(reference) | set(other)):
        if name not in other:
            failures.append(f"pin {name} of the LEF is missing from the {view}")
        elif name not in reference:
            failures.append(f"pin {name} of the {view} is missing from the LEF")
        elif reference[name][0] != other[name][0]:
            failures.append(f"pin {name} is {reference[name][0]} in the LEF and {other[name][0]} in the {view}")
        elif reference[name][1] != other[name][1]:
            failures.append(f"pin {name} is {describe(reference[name][1])} in the LEF and {describe(other[name][1])} in the {view}")
    return failures


def check_level(views, level, def_file, checked):
    folder = views / level
    results = []

    def outcome(failures, passed):
        results.extend(("FAIL", failure) for failure in failures)
        if not failures:
            results.append(("PASS", passed))

    macro, size, lef_ports = read_lef(folder / f"{level}.lef")
    outcome([] if macro == level else [f"the LEF's macro is {macro}"], f"LEF macro {macro}, {len(lef_ports)} ports")

    die, def_ports = read_def(def_file)
    outcome(compare(lef_ports, def_ports, "DEF"), "DEF pins match the LEF")
    outcome([f"outline is {size[0]} x {size[1]} um in the LEF and {die[0]} x {die[1]} um in the DEF"]
            if any(abs(a - b) > 0.0005 for a, b in zip(size, die)) else [],
            f"outline {size[0]} x {size[1]} um in the LEF and the DEF")

    sdc_clocks = {mode: read_clock_ports(folder / f"{level}_{mode}.sdc") for mode in MODES}
    for corner in CORNERS:
        lib_ports, lib_clocks, area = read_liberty(folder / f"{level}_{corner}.lib", level)
        outcome(compare(lef_ports, lib_ports, f"{corner} Liberty"), f"{corner} Liberty pins match the LEF")
        outline_area = size[0] * size[1]
        if area is not None:
            outcome([f"{corner} Liberty area {area} um2 exceeds the outline's {outline_area:.1f} um2"]
                    if area > outline_area + 0.01 else [],
                    f"{corner} Liberty area {area} um2 (cells) within the outline's {outline_area:.1f} um2")
        for mode, ports in sdc_clocks.items():
            outcome([f"clock pins are {sorted(lib_clocks)} in the {corner} Liberty and {sorted(ports)} in the {mode} SDC"]
                    if lib_clocks != ports else [],
                    f"{corner} Liberty clock pins {sorted(lib_clocks)} match the {mode} SDC's clocks")

    netlist_ports, instances = read_netlist(folder / f"{level}.v", level, list(checked) or ["\\nothing"])
    outcome(compare(lef_ports, netlist_ports, "netlist"), "netlist ports match the LEF")
    for block, block_ports in checked.items():
        placed = {name: pins for name, (kind, pins) in instances.items() if kind == block}
        failures = []
        for name, pins in sorted(placed.items()):
            for pin in sorted(set(block_ports) | set(pins)):
                width = 1 if block_ports.get(pin, (None, None))[1] is None else len(block_ports[pin][1])
                if pin not in pins:
                    failures.append(f"{name}: pin {pin} of the {block} LEF is not connected")
                elif pin not in block_ports:
                    failures.append(f"{name}: pin {pin} is not a pin of the {block} LEF")
                elif pins[pin] != width:
                    failures.append(f"{name}: pin {pin} has {pins[pin]} bits connected and {width} in the {block} LEF")
        if not placed:
            failures.append(f"no instance of {block} in the netlist")
        outcome(failures, f"{len(placed)} instances of {block} connect every pin of its LEF and Liberty at full width")
    return lef_ports, results


def main():
    parser = argparse.ArgumentParser(description="Reads each level's hand-off views together.")
    parser.add_argument("--views", type=Path, required=True, help="folder with a folder of views per level")
    parser.add_argument("--level", nargs=2, action="append", metavar=("NAME", "DEF"), required=True,
                        help="a level and its final DEF; a level's netlist may instantiate the levels before it")
    arguments = parser.parse_args()

    checked, failed = {}, 0
    for level, def_file in arguments.level:
        try:
            ports, results = check_level(arguments.views, level, Path(def_file), checked)
        except (CannotRead, OSError, KeyError, ValueError, IndexError) as error:
            ports, results = None, [("FAIL", f"cannot read the views: {error}")]
        for verdict, text in results:
            print(f"{verdict}  {level}: {text}")
            failed += verdict == "FAIL"
        if ports:
            checked[level] = ports
    print(f"views check: {'FAILED, ' + str(failed) + ' failures' if failed else 'passed'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
