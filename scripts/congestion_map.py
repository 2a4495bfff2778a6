#!/usr/bin/env python3
"""Draw the global route's overflowed gcell edges over the die, with the macros' outlines."""

import argparse
import re
import sys

import numpy

from ir_map import text, write_png

SCALE = 2  # pixels per um
OUTLINE = (150, 150, 150)
HORIZONTAL = (255, 60, 40)
VERTICAL = (60, 160, 255)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="a placed DEF of the level")
    parser.add_argument("--report", required=True, help="the global route's congestion report")
    parser.add_argument("--title", required=True)
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    with open(args.def_path) as handle:
        layout = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", layout).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", layout).groups()]
    width = int(die[2] * SCALE) + 1
    height = int(die[3] * SCALE) + 1
    canvas = numpy.zeros((height + 14, width, 3))

    def box(x0, y0, x1, y1, rgb, fill=False):
        columns = slice(max(0, int(x0 * SCALE)), min(width, int(x1 * SCALE) + 1))
        rows = slice(max(0, height - 1 - int(y1 * SCALE)), min(height, height - int(y0 * SCALE)))
        if fill:
            canvas[rows, columns] = rgb
            return
        canvas[rows.start:rows.stop, columns.start] = rgb
        canvas[rows.start:rows.stop, columns.stop - 1] = rgb
        canvas[rows.start, columns] = rgb
        canvas[rows.stop - 1, columns] = rgb

    # MACROS
    macros = 0
    for match in re.finditer(r"^\s+- (\S+) (\S+) \+ FIXED \( (-?\d+) (-?\d+) \) (\S+)", layout, re.M):
        lef = re.search(r"MACRO " + re.escape(match.group(2)) + r"\b.*?SIZE ([\d.]+) BY ([\d.]+)", LEF_TEXT, re.S)
        if not lef:
            continue
        size_x, size_y = float(lef.group(1)), float(lef.group(2))
        if match.group(5) in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        box(x, y, x + size_x, y + size_y, OUTLINE)
        macros += 1
    box(0, 0, die[2], die[3], OUTLINE)

    # OVERFLOW
    with open(args.report) as handle:
        report = handle.read()
    edges = {"Horizontal": 0, "Vertical": 0}
    for match in re.finditer(r"violation type: (Horizontal|Vertical) congestion.*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
                             report, re.S):
        kind = match.group(1)
        x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
        box(x0 - 0.5, y0 - 0.5, x1 + 0.5, y1 + 0.5, HORIZONTAL if kind == "Horizontal" else VERTICAL, fill=True)
        edges[kind] += 1
    if report.count("violation type") != sum(edges.values()):
        sys.exit(f"congestion map: {report.count('violation type') - sum(edges.values())} entries not read")
    text(canvas, height + 2, 2, f"TOTAL {sum(edges.values())}")
    write_png(args.png, canvas, f"{args.title}: {edges['Horizontal']} horizontal and {edges['Vertical']} vertical overflowed gcell edges")
    print(f"congestion map: {macros} macros, {edges['Horizontal']} horizontal and {edges['Vertical']} vertical edges, {args.png}")


LEF_TEXT = ""
if __name__ == "__main__":
    import os
    for path in os.environ.get("LEF_FILES", "").split():
        with open(path) as handle:
            LEF_TEXT += handle.read()
    main()
