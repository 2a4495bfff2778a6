#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from contextlib import contextmanager
from pathlib import Path

WIRING = ("ROUTED", "FIXED", "COVER")
NET_OPTIONS = ("USE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL", "PROPERTY", "NONDEFAULTRULE")
SPECIAL_OPTIONS = ("USE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL", "PROPERTY", "VOLTAGE",
                   "FIXEDBUMP", "RECT")
NOT_SPECIAL = ("NONDEFAULTRULE",)  # a held net gets explicit widths instead
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
PATH_OPTIONS = ("SHAPE", "MASK", "STYLE")


class BadInput(Exception):
    pass


@contextmanager
def reading(where):
    try:
        yield
    except (IndexError, ValueError) as error:
        raise BadInput(f"{where}: cannot read it ({error})")


def tokens_of(text):
    if '"' not in text:
        return text.split()
    return re.findall(r'"(?:[^"\\]|\\.)*"|\S+', text)


# TECHNOLOGY LEF
# Only what the wiring needs: the layer stack, default widths, the layers of each via and the
# widths and spacings of non-default rules.
class Technology:
    def __init__(self):
        self.layers = []  # (name, type) from the bottom up
        self.width = {}  # microns
        self.via_layers = {}
        self.rules = {}  # rule -> {layer: (width, extension, spacing)} in microns, None if not given
        self.ends = {}  # via -> [bottom, top]

    def index(self, layer):
        for position, (name, _) in enumerate(self.layers):
            if name == layer:
                return position
        raise BadInput(f"layer {layer} is not in the technology LEF")

    def routing(self, layer):
        return dict(self.layers).get(layer) == "ROUTING"

    def via_ends(self, via):
        if via not in self.ends:
            if via not in self.via_layers:
                raise BadInput(f"via {via} is defined neither in the LEF nor in the DEF")
            metals = [layer for layer in self.via_layers[via] if self.routing(layer)]
            if len(set(metals)) != 2:
                raise BadInput(f"via {via} does not join two routing layers: {self.via_layers[via]}")
            self.ends[via] = sorted(set(metals), key=self.index)
        return self.ends[via]


def block_end(words, start, name):
    for i in range(start, len(words) - 1):
        if words[i] == "END" and words[i + 1] == name:
            return i
    raise BadInput(f"LEF block {name} has no END")


def statements(words):
    statement = []
    for word in words:
        if word == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(word)
    if statement:
        yield statement


def read_lef(path, technology):
    text = Path(path).read_text()
    words = [w for w in re.findall(r'"[^"]*"|#[^\n]*|[^\s"#;]+|;', text) if not w.startswith("#")]
    i = 0
    while i < len(words):
        word = words[i]
        if word in ("LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "MACRO", "SITE") and i + 1 < len(words):
            name = words[i + 1]
            end = block_end(words, i + 2, name)
            body = words[i + 2:end]
            if word == "LAYER":
                read_lef_layer(name, body, technology)
            elif word == "VIA":
                read_lef_via(name, body, technology)
            elif word == "NONDEFAULTRULE":
                read_lef_rule(name, body, technology)
            i = end + 2
        elif word in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
            i = block_end(words, i + 1, word) + 2
        elif word == "END":
            if i + 1 < len(words) and words[i + 1] == "LIBRARY":
                break
            i += 2
        else:
            while i < len(words) and words[i] != ";":
                i += 1
            i += 1


def read_lef_layer(name, body, technology):
    kind = None
    for statement in statements(body):
        if statement[0] == "TYPE" and len(statement) == 2 and kind is None:
            kind = statement[1]
        elif statement[0] == "WIDTH" and len(statement) == 2:
            technology.width[name] = float(statement[1])
    if name not in dict(technology.layers):
        technology.layers.append((name, kind))


def read_lef_via(name, body, technology):
    if body and body[0].upper() == "DEFAULT":
        body = body[1:]
    layers = []
    for statement in statements(body):
        if statement[0] == "LAYER" and len(statement) == 2:
            layers.append(statement[1])
        elif statement[0] == "LAYERS":
            layers.extend(statement[1:4])
    technology.via_layers[name] = layers


def read_lef_rule(name, body, technology):
    rule = {}
    i = 0
    while i < len(body):
        if body[i] in ("LAYER", "VIA", "VIARULE") and i + 1 < len(body):
            end = block_end(body, i + 2, body[i + 1])
            if body[i] == "LAYER":
                width = extension = spacing = None
                for statement in statements(body[i + 2:end]):
                    if statement[0] == "WIDTH":
                        width = float(statement[1])
                    elif statement[0] == "WIREEXTENSION":
                        extension = float(statement[1])
                    elif statement[0] == "SPACING":
                        spacing = float(statement[1])
                rule[body[i + 1]] = (width, extension, spacing)
            elif body[i] == "VIA":
                read_lef_via(body[i + 1], body[i + 2:end], technology)
            i = end + 2
        else:
            i += 1
    technology.rules[name] = rule


# DEF SECTIONS AND STATEMENTS
# A statement keeps the line numbers of its text, so that nets can be compared and replaced as
# text.
class Statement:
    def __init__(self, first, last, words, keep_words):
        self.first = first
        self.last = last
        self.words = words if keep_words else None
        self.name = words[1]


class Design:
    def __init__(self, path):
        self.path = path
        try:
            self.lines = Path(path).read_text().splitlines(keepends=True)
        except OSError as error:
            raise BadInput(f"{path}: {error.strerror}")
        self.sections = {}
        self.dbu = None
        for number, line in enumerate(self.lines):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                self.dbu = int(words[3])
            elif words[0] in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS") \
                    and len(words) == 3 and words[2] == ";":
                self.sections[words[0]] = [number, None]
            elif words[0] == "END" and len(words) == 2 and words[1] in self.sections:
                self.sections[words[1]][1] = number
        if self.dbu is None:
            raise BadInput(f"{path}: no UNITS DISTANCE MICRONS line")
        if "NETS" not in self.sections:
            raise BadInput(f"{path}: no NETS section")
        for section, (begin, end) in self.sections.items():
            if end is None:
                raise BadInput(f"{path}: section {section} has no END")
        self.cache = {}

    def statements(self, section, keep_words=True):
        if section not in self.cache:
            self.cache[section] = self.read_statements(section, keep_words)
        return self.cache[section]

    def read_statements(self, section, keep_words):
        if section not in self.sections:
            return {}
        begin, end = self.sections[section]
        found = {}
        first = None
        words = []
        for number in range(begin + 1, end):
            line_words = tokens_of(self.lines[number])
            if not line_words:
                continue
            if first is None:
                if line_words[0] != "-":
                    raise BadInput(f"{self.path}:{number + 1}: expected '- name' in {section}")
                first = number
            words.extend(line_words)
            if words[-1] == ";":
                statement = Statement(first, number, words, keep_words)
                if statement.name in found:
                    raise BadInput(f"{self.path}:{number + 1}: {section} lists {statement.name} twice")
                found[statement.name] = statement
                first = None
                words = []
        if first is not None:
            raise BadInput(f"{self.path}:{first + 1}: statement in {section} has no ';'")
        with reading(f"{self.path}:{begin + 1}"):
            declared = int(self.lines[begin].split()[1])
        if declared != len(found):
            raise BadInput(f"{self.path}: {section} declares {declared} entries and holds {len(found)}")
        return found

    def text(self, statement):
        return "".join(self.lines[statement.first:statement.last + 1])

    def add_vias_and_rules(self, technology):
        for via in self.statements("VIAS").values():
            layers = []
            words = via.words
            for i, word in enumerate(words):
                if word == "LAYERS" and words[i - 1] == "+":
                    layers.extend(words[i + 1:i + 4])
                elif word in ("RECT", "POLYGON") and words[i - 1] == "+":
                    layers.append(words[i + 1])
            technology.via_layers[via.name] = layers
        for rule in self.statements("NONDEFAULTRULES").values():
            widths = {}
            words = rule.words
            for i, word in enumerate(words):
                if word == "LAYER" and words[i - 1] == "+":
                    layer = words[i + 1]
                    width = extension = spacing = None
                    j = i + 2
                    while j < len(words) and words[j] not in ("+", ";"):
                        if words[j] == "WIDTH":
                            width = int(words[j + 1]) / self.dbu
                        elif words[j] == "WIREEXT":
                            extension = int(words[j + 1]) / self.dbu
                        elif words[j] == "SPACING":
                            spacing = int(words[j + 1]) / self.dbu
                        j += 1
                    widths[layer] = (width, extension, spacing)
            technology.rules[rule.name] = widths


# NETS
class Net:
    def __init__(self, statement, where, special=False):
        self.name = statement.name
        self.statement = statement
        self.connections = []
        self.options = []  # (keyword, words) in order
        self.wiring = []  # (status, words) of each wiring group
        with reading(f"{where}: net {self.name}"):
            self.read(statement.words, where, special)

    def read(self, words, where, special):
        i = 2
        while words[i] != ";":
            if words[i] == "(":
                end = words.index(")", i)
                self.connections.append(tuple(words[i + 1:end]))
                i = end + 1
            elif words[i] == "+":
                keyword = words[i + 1]
                end = i + 2
                # A special path carries its own '+ SHAPE' and '+ MASK'.
                while words[end] != ";" and not (words[end] == "+" and not (
                        keyword in WIRING and words[end + 1] in PATH_OPTIONS)):
                    end += 1
                body = words[i + 2:end]
                if keyword in WIRING:
                    self.wiring.append((keyword, body))
                elif keyword in (SPECIAL_OPTIONS if special else NET_OPTIONS):
                    self.options.append((keyword, body))
                else:
                    raise BadInput(f"{where}: net {self.name}: '+ {keyword}' is not read")
                i = end
            else:
                raise BadInput(f"{where}: net {self.name}: cannot read '{words[i]}'")

    def option(self, keyword):
        for name, body in self.options:
            if name == keyword:
                return body[0]
        return None


def read_nets(design, section):
    special = section == "SPECIALNETS"
    return {name: Net(statement, design.path, special) for name, statement in design.statements(section).items()}


def number(word, previous, where):
    if word == "*":
        if previous is None:
            raise BadInput(f"{where}: '*' without a previous point")
        return previous
    try:
        return int(word)
    except ValueError:
        raise BadInput(f"{where}: '{word}' is not a coordinate")


def read_point(words, i, previous, where):
    end = words.index(")", i)
    inner = words[i + 1:end]
    if len(inner) not in (2, 3):
        raise BadInput(f"{where}: point ( {' '.join(inner)} ) is not ( x y [extension] )")
    x = number(inner[0], previous[0] if previous else None, where)
    y = number(inner[1], previous[1] if previous else None, where)
    extension = number(inner[2], None, where) if len(inner) == 3 else None
    return (x, y), extension, end + 1


def segment_box(start, end, width, start_extension, end_extension, where):
    (x1, y1), (x2, y2) = start, end
    half = width // 2
    if x1 == x2 and y1 == y2:
        raise BadInput(f"{where}: zero-length segment at ( {x1} {y1} )")
    if y1 == y2:
        if x1 > x2:
            x1, x2, start_extension, end_extension = x2, x1, end_extension, start_extension
        return (x1 - start_extension, y1 - half, x2 + end_extension, y1 + half)
    if x1 == x2:
        if y1 > y2:
            y1, y2, start_extension, end_extension = y2, y1, end_extension, start_extension
        return (x1 - half, y1 - start_extension, x1 + half, y2 + end_extension)
    raise BadInput(f"{where}: diagonal segment ( {x1} {y1} ) ( {x2} {y2} )")


def split_paths(words):
    paths = [[]]
    for word in words:
        if word == "NEW":
            paths.append([])
        else:
            paths[-1].append(word)
    return paths


# REGULAR WIRING
# Each segment is widened by the layer's width (or the net's rule) and extended by half of it at
# both ends unless the point gives its own extension. Returns wires and patches as
# (layer, box) and vias as (name, x, y).
def regular_geometry(net, technology, dbu, where):
    where = f"{where}: net {net.name}"
    with reading(where):
        return read_regular(net, technology, dbu, where)


def read_regular(net, technology, dbu, where):
    rule_name = net.option("NONDEFAULTRULE")
    if rule_name is not None and rule_name not in technology.rules:
        raise BadInput(f"{where}: non-default rule {rule_name} is not defined")
    boxes, vias = [], []
    widths = {}

    def width_of(layer, rule):
        if (layer, rule) not in widths:
            widths[layer, rule] = rule_width(layer, rule)
        return widths[layer, rule]

    def rule_width(layer, rule):
        if not technology.routing(layer):
            raise BadInput(f"{where}: {layer} is not a routing layer")
        width, extension = technology.width.get(layer), None
        if rule is not None and layer in technology.rules[rule]:
            own_width, extension, _ = technology.rules[rule][layer]
            width = own_width or width
        if width is None:
            raise BadInput(f"{where}: layer {layer} has no WIDTH in the LEF")
        width = round(width * dbu)
        if width % 2:
            raise BadInput(f"{where}: width {width} on {layer} is odd and cannot be centred")
        # The database extends rule wires by half their width and ignores a wire extension.
        if extension is not None and round(extension * dbu) != width // 2:
            raise BadInput(f"{where}: rule {rule} extends {layer} wires by other than half their width")
        return width, width // 2

    for status, words in net.wiring:
        if status not in WIRING:
            raise BadInput(f"{where}: {status} wiring is not converted")
        for path in split_paths(words):
            if not path:
                raise BadInput(f"{where}: empty {status} path")
            layer = path[0]
            rule = rule_name
            i = 1
            while i < len(path) and path[i] in ("TAPER", "TAPERRULE", "STYLE"):
                if path[i] == "TAPER":
                    rule = None
                    i += 1
                elif path[i] == "TAPERRULE":
                    rule = path[i + 1]
                    if rule not in technology.rules:
                        raise BadInput(f"{where}: taper rule {rule} is not defined")
                    i += 2
                else:
                    raise BadInput(f"{where}: STYLE paths are not converted")
            width, default_extension = width_of(layer, rule)
            point = extension = None
            joined = False  # a point here starts a segment from the last point
            patched = False  # a RECT ends the path
            while i < len(path):
                word = path[i]
                if patched:
                    raise BadInput(f"{where}: '{word}' after a RECT patch is not converted")
                if word == "(":
                    new_point, new_extension, i = read_point(path, i, point, where)
                    if joined:
                        boxes.append((layer, segment_box(
                            point, new_point, width,
                            default_extension if extension is None else extension,
                            default_extension if new_extension is None else new_extension, where)))
                    point, extension, joined = new_point, new_extension, True
                elif word == "VIRTUAL":
                    if point is None:
                        raise BadInput(f"{where}: VIRTUAL without a point")
                    point, extension, i = read_point(path, i + 1, point, where)
                elif word == "RECT":
                    if point is None:
                        raise BadInput(f"{where}: RECT without a point")
                    end = path.index(")", i)
                    try:
                        dx1, dy1, dx2, dy2 = (int(value) for value in path[i + 2:end])
                    except ValueError:
                        raise BadInput(f"{where}: cannot read RECT {' '.join(path[i + 1:end + 1])}")
                    boxes.append((layer, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)))
                    patched = True
                    i = end + 1
                elif word == "MASK":
                    raise BadInput(f"{where}: MASK is not converted")
                else:
                    if point is None:
                        raise BadInput(f"{where}: via {word} without a point")
                    bottom, top = technology.via_ends(word)
                    if layer not in (bottom, top):
                        raise BadInput(f"{where}: via {word} does not touch {layer}")
                    vias.append((word, point[0], point[1]))
                    layer = top if layer == bottom else bottom
                    width, default_extension = width_of(layer, rule)
                    i += 1
                    if i < len(path) and path[i] in ORIENTS:
                        raise BadInput(f"{where}: rotated via {word} {path[i]} is not converted")
    return boxes, vias


# SPECIAL WIRING
# Paths end flush at their points. Via arrays (DO ... BY ... STEP) are expanded.
def special_geometry(net, technology, where):
    where = f"{where}: net {net.name}"
    with reading(where):
        return read_special(net, technology, where)


def read_special(net, technology, where):
    boxes, vias = [], []
    for keyword, words in net.options:
        if keyword == "RECT":
            if len(words) != 9 or words[1] != "(" or words[4:6] != [")", "("] or words[8] != ")":
                raise BadInput(f"{where}: cannot read + RECT {' '.join(words)}")
            x1, y1, x2, y2 = (int(words[n]) for n in (2, 3, 6, 7))
            boxes.append((words[0], (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
    for status, words in net.wiring:
        for path in split_paths(words):
            plain = []
            i = 0
            while i < len(path):
                if path[i] == "+":
                    if path[i + 1] != "SHAPE":
                        raise BadInput(f"{where}: '+ {path[i + 1]}' in a special path is not read")
                    i += 3
                else:
                    plain.append(path[i])
                    i += 1
            if len(plain) < 3:
                raise BadInput(f"{where}: cannot read special path {' '.join(path)}")
            layer, width = plain[0], int(plain[1])
            point = None
            i = 2
            while i < len(plain):
                word = plain[i]
                if word == "(":
                    new_point, extension, i = read_point(plain, i, point, where)
                    if extension:
                        raise BadInput(f"{where}: extended special path is not read")
                    if point is not None:
                        boxes.append((layer, segment_box(point, new_point, width, 0, 0, where)))
                    point = new_point
                elif word in ("MASK", "STYLE", "VIRTUAL", "RECT"):
                    raise BadInput(f"{where}: {word} in a special path is not read")
                else:
                    if point is None:
                        raise BadInput(f"{where}: via {word} without a point")
                    bottom, top = technology.via_ends(word)
                    i += 1
                    if i < len(plain) and plain[i] in ORIENTS:
                        raise BadInput(f"{where}: rotated via {word} {plain[i]} is not read")
                    columns, rows, step_x, step_y = 1, 1, 0, 0
                    if i < len(plain) and plain[i] == "DO":
                        columns, rows = int(plain[i + 1]), int(plain[i + 3])
                        step_x, step_y = int(plain[i + 5]), int(plain[i + 6])
                        i += 7
                    for column in range(columns):
                        for row in range(rows):
                            vias.append((word, point[0] + column * step_x, point[1] + row * step_y))
                    layer = top if layer == bottom else bottom
    return boxes, vias


def special_wire(layer, box):
    x1, y1, x2, y2 = box
    if x2 - x1 >= y2 - y1 and (y2 - y1) % 2 == 0:
        middle = (y1 + y2) // 2
        return f"{layer} {y2 - y1} ( {x1} {middle} ) ( {x2} {middle} )"
    if (x2 - x1) % 2 == 0:
        middle = (x1 + x2) // 2
        return f"{layer} {x2 - x1} ( {middle} {y1} ) ( {middle} {y2} )"
    return None


# A held net keeps its connections and options, its wires become flush special paths (a RECT
# where the box has no even side to centre on), and its vias keep their places.
def held_text(net, technology, dbu, where):
    boxes, vias = regular_geometry(net, technology, dbu, where)
    status = net.wiring[0][0]
    if any(other != status for other, _ in net.wiring):
        raise BadInput(f"{where}: net {net.name} mixes {', '.join(sorted({s for s, _ in net.wiring}))}")
    paths, rects = [], []
    for layer, box in boxes:
        wire = special_wire(layer, box)
        if wire is None:
            rects.append(f"      + RECT {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )\n")
        else:
            paths.append(wire)
    for via, x, y in vias:
        paths.append(f"{technology.via_ends(via)[0]} 0 ( {x} {y} ) {via}")
    header = ["-", net.name]
    header.extend(f"( {' '.join(connection)} )" for connection in net.connections)
    header.extend(f"+ {keyword} {' '.join(body)}" for keyword, body in net.options if keyword not in NOT_SPECIAL)
    lines = [f"    {' '.join(header)}\n"]
    if paths:
        lines.append(f"      + {status} {paths[0]}\n")
        lines.extend(f"      NEW {path}\n" for path in paths[1:])
    lines.extend(rects)
    lines[-1] = lines[-1].rstrip("\n") + " ;\n"
    return "".join(lines), len(boxes), len(vias)


# CHANGED NETS
def read_changed(path):
    try:
        names = [line.split("#")[0].strip() for line in Path(path).read_text().splitlines()]
    except OSError as error:
        raise BadInput(f"{path}: {error.strerror}")
    names = [name for name in names if name]
    if not names:
        raise BadInput(f"{path}: lists no net")
    repeated = [name for name, count in Counter(names).items() if count > 1]
    if repeated:
        raise BadInput(f"{path}: lists {', '.join(repeated)} more than once")
    return names


def technology_of(lef_paths, design):
    technology = Technology()
    for path in lef_paths:
        if not Path(path).is_file():
            raise BadInput(f"{path}: no such LEF")
        read_lef(path, technology)
    if not any(kind == "ROUTING" for _, kind in technology.layers):
        raise BadInput("the LEF files define no routing layer")
    design.add_vias_and_rules(technology)
    return technology


# HOLD
# Every wired net but the changed ones moves to SPECIALNETS, so that the router keeps off it.
def hold(arguments):
    design = Design(arguments.design)
    technology = technology_of(arguments.lef, design)
    changed = read_changed(arguments.changed)
    nets = read_nets(design, "NETS")
    specials = design.statements("SPECIALNETS")
    for name in changed:
        if name not in nets:
            raise BadInput(f"changed net {name} is not in the NETS of {design.path}")
        if nets[name].wiring:
            raise BadInput(f"changed net {name} still has wiring in {design.path}; remove it first")
        if len(nets[name].connections) < 2:
            raise BadInput(f"changed net {name} has {len(nets[name].connections)} connection(s)")
    for name, net in nets.items():
        if name in specials:
            raise BadInput(f"net {name} is in both SPECIALNETS and NETS")
        if name not in changed and not net.wiring and len(net.connections) > 1:
            raise BadInput(f"net {name} has {len(net.connections)} connections and no wiring, "
                           f"and is not listed as changed")

    held, kept = [], []
    shapes = vias = 0
    for name, net in nets.items():
        if net.wiring and name not in changed:
            text, box_count, via_count = held_text(net, technology, design.dbu, design.path)
            held.append(text)
            shapes += box_count
            vias += via_count
        else:
            kept.append(design.text(net.statement))

    lines = design.lines
    nets_begin, nets_end = design.sections["NETS"]
    output = []
    if "SPECIALNETS" in design.sections:
        special_begin, special_end = design.sections["SPECIALNETS"]
        if special_begin > nets_begin:
            raise BadInput(f"{design.path}: SPECIALNETS follows NETS")
        output.extend(lines[:special_begin])
        output.append(f"SPECIALNETS {len(specials) + len(held)} ;\n")
        output.extend(lines[special_begin + 1:special_end])
        output.extend(held)
        output.extend(lines[special_end:nets_begin])
    else:
        output.extend(lines[:nets_begin])
        output.append(f"SPECIALNETS {len(held)} ;\n")
        output.extend(held)
        output.append("END SPECIALNETS\n")
    output.append(f"NETS {len(kept)} ;\n")
    output.extend(kept)
    output.extend(lines[nets_end:])
    Path(arguments.out).write_text("".join(output))
    print(f"held {len(held)} nets as special wiring ({shapes} wires and patches, {vias} vias)")
    print(f"left {len(kept)} regular nets, {len(changed)} of them to route: {' '.join(changed)}")


def wiring_text(net):
    lines = []
    for status, words in net.wiring:
        for n, path in enumerate(split_paths(words)):
            lines.append(("+ " + status if n == 0 else "NEW") + " " + " ".join(path))
    return "".join(f"      {line}\n" for line in lines)


def components_of(design):
    return {name: tuple(statement.words[2:]) for name, statement in design.statements("COMPONENTS").items()}


def geometry_key(boxes, vias):
    return Counter(boxes), Counter(vias)


def gap(box, other):
    dx = max(other[0] - box[2], box[0] - other[2], 0)
    dy = max(other[1] - box[3], box[1] - other[3], 0)
    return (dx * dx + dy * dy) ** 0.5


# SPLICE
def splice(arguments):
    patched = Design(arguments.design)
    routed = Design(arguments.routed)
    technology = technology_of(arguments.lef, patched)
    changed = read_changed(arguments.changed)
    top_index = technology.index(arguments.top_layer)
    if not technology.routing(arguments.top_layer):
        raise BadInput(f"{arguments.top_layer} is not a routing layer")
    if patched.dbu != routed.dbu:
        raise BadInput(f"{routed.path} has {routed.dbu} units a micron, {patched.path} {patched.dbu}")

    # Changed nets
    patched_nets = read_nets(patched, "NETS")
    routed_nets = read_nets(routed, "NETS")
    for name in changed:
        if name not in patched_nets:
            raise BadInput(f"changed net {name} is not in the NETS of {patched.path}")
        if patched_nets[name].wiring:
            raise BadInput(f"changed net {name} already has wiring in {patched.path}")
        if name not in routed_nets:
            raise BadInput(f"changed net {name} is not in the NETS of {routed.path}")
        if not routed_nets[name].wiring:
            raise BadInput(f"changed net {name} was not routed in {routed.path}")
        if sorted(routed_nets[name].connections) != sorted(patched_nets[name].connections):
            raise BadInput(f"changed net {name} connects other pins in {routed.path}")
    for name, net in routed_nets.items():
        if net.wiring and name not in changed:
            raise BadInput(f"net {name} was routed in {routed.path} but is not listed as changed")
    routed_nets = {name: routed_nets[name] for name in changed}
    geometry = {name: regular_geometry(net, technology, routed.dbu, routed.path)
                for name, net in routed_nets.items()}

    # Held nets and the supply
    # Every held net must come back from the router with exactly the shapes it had.
    routed_specials = read_nets(routed, "SPECIALNETS")
    held = 0
    rule_nets = []
    for name, net in patched_nets.items():
        if name in changed or not net.wiring:
            continue
        if name not in routed_specials:
            raise BadInput(f"held net {name} is missing from the SPECIALNETS of {routed.path}")
        boxes, vias = regular_geometry(net, technology, patched.dbu, patched.path)
        after = geometry_key(*special_geometry(routed_specials[name], technology, routed.path))
        if geometry_key(boxes, vias) != after:
            raise BadInput(f"held net {name} has other shapes in {routed.path} than in {patched.path}")
        if net.option("NONDEFAULTRULE") is not None:
            rule_nets.append((name, net.option("NONDEFAULTRULE"), boxes))
        held += 1
    for name, net in read_nets(patched, "SPECIALNETS").items():
        if name not in routed_specials:
            raise BadInput(f"special net {name} is missing from {routed.path}")
        before = geometry_key(*special_geometry(net, technology, patched.path))
        after = geometry_key(*special_geometry(routed_specials[name], technology, routed.path))
        if before != after:
            raise BadInput(f"special net {name} has other shapes in {routed.path} than in {patched.path}")
    if components_of(patched) != components_of(routed):
        raise BadInput(f"the components of {routed.path} differ from those of {patched.path}")
    del routed_specials
    routed.cache.clear()

    # Spacing of rule nets
    # A held net loses its non-default rule in the scratch session, so the router kept only the
    # default spacing from it. Wires and patches are measured here; vias are not.
    for held_name, rule, held_boxes in rule_nets:
        for name in changed:
            for layer, box in geometry[name][0]:
                spacing = technology.rules[rule].get(layer, (None, None, None))[2]
                if spacing is None:
                    continue
                for held_layer, held_box in held_boxes:
                    if held_layer == layer and gap(box, held_box) < spacing * patched.dbu:
                        raise BadInput(f"changed net {name} passes {gap(box, held_box):.0f} from {held_name} "
                                       f"on {layer}, whose rule {rule} asks {spacing * patched.dbu:.0f}")

    # Layers of the changed nets
    length = defaultdict(int)
    via_count = Counter()
    layers = set()
    for boxes, vias in geometry.values():
        for layer, (x1, y1, x2, y2) in boxes:
            length[layer] += max(x2 - x1, y2 - y1)
            layers.add(layer)
        for via, _, _ in vias:
            via_count[via] += 1
            layers.update(technology.via_ends(via))
    highest = max(layers, key=technology.index)
    print(f"{len(changed)} changed nets, {held} held nets as the router left them")
    for layer in sorted(length, key=technology.index):
        print(f"  {layer:6s} {length[layer] / routed.dbu:10.3f} um")
    for via in sorted(via_count, key=lambda name: technology.index(technology.via_ends(name)[0])):
        print(f"  {via:6s} {via_count[via]:6d} vias")
    print(f"highest layer {highest}, limit {arguments.top_layer}")
    if technology.index(highest) > top_index:
        raise BadInput(f"the changed nets reach {highest}, above the limit {arguments.top_layer}")

    # Splice
    replacement = {}
    for name in changed:
        statement = patched_nets[name].statement
        header = patched.text(statement).rstrip()
        header = header[:-1].rstrip() + "\n"
        replacement[statement.first] = (statement.last, header + wiring_text(routed_nets[name]).rstrip("\n")
                                        + " ;\n")
    output = []
    number = 0
    while number < len(patched.lines):
        if number in replacement:
            last, text = replacement[number]
            output.append(text)
            number = last + 1
        else:
            output.append(patched.lines[number])
            number += 1
    out = Path(arguments.out)
    out.write_text("".join(output))
    del output

    # Check of the written file
    # Read back, every statement but the changed nets must be the patched DEF's text, and so must
    # every line outside NETS. A file that fails is removed.
    try:
        result = Design(arguments.out)
        for section in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
            before = patched.statements(section, keep_words=False)
            after = result.statements(section, keep_words=False)
            if set(before) != set(after):
                raise BadInput(f"{result.path}: {section} holds other names than {patched.path}")
            for name, statement in before.items():
                if section == "NETS" and name in changed:
                    continue
                if patched.text(statement) != result.text(after[name]):
                    raise BadInput(f"{result.path}: {section} {name} differs from {patched.path}")
        begin, end = patched.sections["NETS"]
        result_begin, result_end = result.sections["NETS"]
        if patched.lines[:begin + 1] != result.lines[:result_begin + 1] or \
                patched.lines[end:] != result.lines[result_end:]:
            raise BadInput(f"{result.path}: text outside NETS differs from {patched.path}")
        result_nets = result.statements("NETS", keep_words=False)
        for name in changed:
            statement = result_nets[name]
            words = tokens_of(result.text(statement))
            spliced = Net(Statement(statement.first, statement.last, words, True), result.path)
            if geometry_key(*regular_geometry(spliced, technology, result.dbu, result.path)) != \
                    geometry_key(*geometry[name]):
                raise BadInput(f"{result.path}: net {name} lost shapes in the splice")
    except BadInput:
        out.unlink()
        raise
    print(f"wrote {result.path}: {len(changed)} nets spliced, every other statement as in {patched.path}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    hold_command = commands.add_parser("hold")
    splice_command = commands.add_parser("splice")
    for command in (hold_command, splice_command):
        command.add_argument("--lef", action="append", required=True)
        command.add_argument("--def", dest="design", required=True)
        command.add_argument("--changed", required=True)
        command.add_argument("--out", required=True)
    splice_command.add_argument("--routed", required=True)
    splice_command.add_argument("--top-layer", required=True)
    arguments = parser.parse_args()
    try:
        hold(arguments) if arguments.command == "hold" else splice(arguments)
    except BadInput as error:
        print(f"metal_route {arguments.command}: ERROR: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
