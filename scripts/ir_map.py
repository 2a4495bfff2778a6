#!/usr/bin/env python3
"""Draw a static IR drop map from the sign-off run's per-pin voltages."""

import argparse
import csv
import struct
import sys
import zlib

import numpy

# Dark blue for no drop through green and yellow to red at the scale's top.
STOPS = [(0.0, (0, 0, 96)), (0.25, (0, 96, 255)), (0.5, (0, 200, 80)), (0.75, (255, 220, 0)), (1.0, (230, 0, 0))]

# Glyphs of three by five dots, for the scale's labels
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001010010",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", "%": "101001010100101",
    "/": "001001010100100", "-": "000000111000000", " ": "000000000000000", "W": "101101101111101",
    "L": "100100100100111", "I": "111010010010111", "M": "101111111101101", "T": "111010010010010",
    "V": "101101101101010", "D": "110101101101110", "S": "111100111001111", "m": "000000111111101",
    "R": "110101110101101", "O": "111101101101111", "X": "101101010101101", "P": "111101111100100",
    "E": "111100111100111", "A": "010101111101101", "K": "101110100110101",
}
LABEL_DOT = 2
WHITE = (255, 255, 255)


def colour(fraction):
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def write_png(path, pixels, comment):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[y].astype(numpy.uint8).tobytes() for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"tEXt", b"Comment\x00" + comment.encode()))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def text(canvas, row, column, words, rgb=WHITE):
    """Writes words with their top left corner at row, column."""
    for character in words:
        glyph = GLYPHS[character]
        for index, dot in enumerate(glyph):
            if dot == "1":
                y = row + (index // 3) * LABEL_DOT
                x = column + (index % 3) * LABEL_DOT
                canvas[y:y + LABEL_DOT, x:x + LABEL_DOT] = rgb
        column += 4 * LABEL_DOT


def with_scale(image, top_value, ticks, unit, marks=()):
    """The image with a colour bar on its right: ticks are values with labels, marks are values
    drawn as a white line across the bar with a word beside it."""
    height, width, _ = image.shape
    label_height = 5 * LABEL_DOT
    margin = label_height
    bar_height = max(height - 2 * margin, 60)
    canvas_height = max(height, bar_height + 2 * margin)
    tick_width = 4 * LABEL_DOT * (max(len(f"{value:g}{unit}") for value in ticks) + 1)
    mark_width = 4 * LABEL_DOT * (max([len(word) for _, word in marks] + [0]) + 1)
    canvas = numpy.zeros((canvas_height, width + 30 + tick_width + mark_width, 3))
    canvas[:height, :width] = image
    left = width + 8
    for step in range(bar_height):
        canvas[margin + bar_height - 1 - step, left:left + 12] = colour(step / (bar_height - 1))

    def row_of(value):
        return margin + bar_height - 1 - int(round(min(value / top_value, 1.0) * (bar_height - 1)))

    for value in ticks:
        row = row_of(value)
        canvas[row, left + 12:left + 16] = WHITE
        text(canvas, max(0, min(row - label_height // 2, canvas_height - label_height)), left + 18, f"{value:g}{unit}")
    # Marks are labelled in a column of their own, beyond the ticks' labels.
    for value, word in marks:
        row = row_of(value)
        canvas[row, left - 2:left + 18 + tick_width] = WHITE
        text(canvas, max(0, min(row - label_height // 2, canvas_height - label_height)), left + 18 + tick_width, word)
    return canvas


def zoomed(pixels, zoom):
    return numpy.repeat(numpy.repeat(pixels, zoom, axis=0), zoom, axis=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="NET.voltage.csv of the sign-off run's ir check")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=0.7, help="supply of the power corner, in volts")
    parser.add_argument("--width", type=float, required=True, help="die width, um")
    parser.add_argument("--height", type=float, required=True, help="die height, um")
    parser.add_argument("--bin", type=float, default=1.0, help="um per map square")
    parser.add_argument("--zoom", type=int, default=1, help="pixels per map square")
    parser.add_argument("--scale-pct", type=float, required=True, help="drop at the top of the colour scale")
    parser.add_argument("--limit-pct", type=float, required=True, help="the level's drop limit, marked on the scale")
    parser.add_argument("--macro", action="append", default=[], help="instance prefix of a macro")
    parser.add_argument("--macro-dot", type=int, default=3, help="map squares each side of a macro's pin")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    columns = int(args.width / args.bin) + 1
    rows = int(args.height / args.bin) + 1
    worst = numpy.zeros((rows, columns))
    seen = numpy.zeros((rows, columns), dtype=bool)
    count = 0
    with open(args.voltages) as handle:
        for record in csv.DictReader(handle):
            voltage = float(record["Voltage"])
            drop = args.supply - voltage if args.net == "VDD" else voltage
            x = int(float(record["X location"]) / args.bin)
            y = int(float(record["Y location"]) / args.bin)
            if not (0 <= x < columns and 0 <= y < rows):
                sys.exit(f"ir_map: a pin at {record['X location']}, {record['Y location']} lies outside the die")
            # A macro's supply pins are few points, so each one is drawn as a square to be seen.
            reach = args.macro_dot if record["Instance"].startswith(tuple(args.macro)) else 0
            for row in range(max(0, y - reach), min(rows, y + reach + 1)):
                for column in range(max(0, x - reach), min(columns, x + reach + 1)):
                    worst[row, column] = max(worst[row, column], drop)
                    seen[row, column] = True
            count += 1
    if count == 0:
        sys.exit(f"ir_map: no pin voltages in {args.voltages}")

    top = args.scale_pct / 100.0 * args.supply
    pixels = numpy.zeros((rows, columns, 3))
    for y in range(rows):
        for x in range(columns):
            if seen[y, x]:
                pixels[rows - 1 - y, x] = colour(min(worst[y, x] / top, 1.0))
    peak = 100.0 * worst.max() / args.supply
    ticks = [round(args.scale_pct * step / 4, 3) for step in range(5)]
    image = with_scale(zoomed(pixels, args.zoom), args.scale_pct, ticks, "%",
                       [(args.limit_pct, "LIMIT"), (peak, f"{args.net} {peak:.2f}%")])
    comment = (f"Generated by scripts/ir_map.py from {args.voltages}: {args.net} static drop, "
               f"{args.bin} um a square, red at {args.scale_pct}% of {args.supply} V, limit {args.limit_pct}%, "
               f"worst {peak:.2f}%")
    write_png(args.png, image, comment)
    print(f"{args.net}: {count} pins, worst drop {1000 * worst.max():.1f} mV ({peak:.2f}%), map {args.png}")


if __name__ == "__main__":
    main()
