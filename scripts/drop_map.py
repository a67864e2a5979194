#!/usr/bin/env python3
# Static drop map from the sign-off command's ir voltages
#
# Reads NET.voltage.csv of each rail (one row per cell supply pin: instance,
# terminal, layer, x and y in um, voltage), bins the drop into square tiles,
# prints the worst pins and tiles, and draws the worst drop of each tile as a
# PNG, white for none and red at the scale's top, over a legend bar with the
# drop in % of the supply at its ticks. Writes only its own files.

import argparse
import csv
import os
import struct
import sys
import zlib


def read_rail(path, supply):
    # Return (x, y, drop in % of the supply) for every pin of one rail
    rows = []
    with open(path) as handle:
        reader = csv.DictReader(handle)
        needed = {"Instance", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            sys.exit("drop_map: FAIL, %s lacks the columns %s" % (path, ", ".join(sorted(needed))))
        for row in reader:
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except ValueError:
                sys.exit("drop_map: FAIL, cannot read %s line %d" % (path, reader.line_num))
            drop = supply - volts if volts > supply / 2 else volts
            rows.append((x, y, 100.0 * drop / supply, row["Instance"]))
    if not rows:
        sys.exit("drop_map: FAIL, %s has no pins" % path)
    return rows


def write_png(path, pixels, width, height):
    # Write RGB rows as a PNG with no library but zlib
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


# Digits, point, percent sign and the letters of the maps' labels, 3 x 5 pixels
GLYPHS = {
    "0": ["111", "101", "101", "101", "111"], "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"], "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"], "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"], "7": ["111", "001", "010", "010", "010"],
    "8": ["111", "101", "111", "101", "111"], "9": ["111", "101", "111", "001", "111"],
    ".": ["000", "000", "000", "000", "010"], "%": ["101", "001", "010", "100", "101"],
    "V": ["101", "101", "101", "101", "010"], "D": ["110", "101", "101", "101", "110"],
    "S": ["111", "100", "111", "001", "111"], " ": ["000", "000", "000", "000", "000"],
    ">": ["100", "010", "001", "010", "100"], "M": ["101", "111", "111", "101", "101"],
    "A": ["010", "101", "111", "101", "101"], "C": ["111", "100", "100", "100", "111"],
    "R": ["110", "101", "110", "101", "101"], "O": ["111", "101", "101", "101", "111"],
}


def draw_text(canvas, text, left, top, size):
    # Write text in black onto the canvas of RGB rows
    for index, char in enumerate(text):
        for line, bits in enumerate(GLYPHS[char]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(size):
                        for dx in range(size):
                            canvas[top + line * size + dy][left + (index * 4 + column) * size + dx] = (0, 0, 0)


def legend(width, scale, net):
    # Return rows below the map: a bar from white to red with the drop at its ticks, and the rail's name
    size = 2
    bar_left, bar_right = 10, max(10 + 120, width - 90)
    height = 5 * size * 2 + 30
    canvas = [[(255, 255, 255)] * width for _ in range(height)]
    for column in range(bar_left, bar_right):
        share = (column - bar_left) / float(bar_right - bar_left - 1)
        level = int(255 * (1.0 - share))
        for line in range(6, 18):
            canvas[line][column] = (255, level, level)
    for line in (5, 18):
        for column in range(bar_left - 1, bar_right + 1):
            canvas[line][column] = (0, 0, 0)
    for line in range(5, 19):
        canvas[line][bar_left - 1] = canvas[line][bar_right] = (0, 0, 0)
    steps = int(round(scale / 0.5))
    for step in range(steps + 1):
        value = 0.5 * step
        column = bar_left + int(round((bar_right - bar_left - 1) * value / scale))
        for line in range(18, 22):
            canvas[line][column] = (0, 0, 0)
        if step % 2 == 0:
            label = "%.0f%%" % value
            left = min(max(0, column - len(label) * 2 * size // 2), width - len(label) * 4 * size)
            draw_text(canvas, label, left, 24, size)
    draw_text(canvas, net, min(bar_right + 12, width - len(net) * 4 * size), 8, size)
    return canvas


def main():
    parser = argparse.ArgumentParser(description="Bins the static drop of each rail into tiles and draws it.")
    parser.add_argument("--ir-dir", required=True, help="the sign-off run's ir folder")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=0.7, help="supply in volts")
    parser.add_argument("--tile", type=float, default=5.0, help="tile in um")
    parser.add_argument("--scale", type=float, default=3.0, help="drop in %% drawn at full red")
    parser.add_argument("--out", required=True, help="folder for the maps and the summary")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    summary = []
    for net in args.nets:
        path = os.path.join(args.ir_dir, net + ".voltage.csv")
        if not os.path.isfile(path):
            sys.exit("drop_map: FAIL, no %s" % path)
        rows = read_rail(path, args.supply)
        width_um = max(row[0] for row in rows) + args.tile
        height_um = max(row[1] for row in rows) + args.tile
        columns, lines = int(width_um / args.tile) + 1, int(height_um / args.tile) + 1
        worst = [[0.0] * columns for _ in range(lines)]
        for x, y, drop, _ in rows:
            line, column = int(y / args.tile), int(x / args.tile)
            worst[line][column] = max(worst[line][column], drop)
        top = max(rows, key=lambda row: row[2])
        summary.append("%s: %d pins, worst drop %.3f%% at (%.1f, %.1f) um on %s"
                       % (net, len(rows), top[2], top[0], top[1], top[3]))
        tiles = sorted(((worst[line][column], column, line) for line in range(lines) for column in range(columns)),
                       reverse=True)
        for drop, column, line in tiles[:8]:
            summary.append("%s:   tile x %.0f-%.0f um, y %.0f-%.0f um: %.3f%%"
                           % (net, column * args.tile, (column + 1) * args.tile, line * args.tile,
                              (line + 1) * args.tile, drop))
        bands = [0] * 7
        for x, y, drop, _ in rows:
            bands[min(int(drop / 0.5), 6)] += 1
        summary.append("%s:   pins by drop: %s" % (net, ", ".join(
            "%s %d" % ("%.1f-%.1f%%" % (0.5 * index, 0.5 * index + 0.5) if index < 6 else "over 3.0%", count)
            for index, count in enumerate(bands) if count)))

        # Draw north up, scaled so that each tile is a few pixels
        zoom = max(1, int(600 / max(columns, lines)))
        pixels = []
        for line in reversed(range(lines)):
            row = []
            for column in range(columns):
                share = min(worst[line][column] / args.scale, 1.0)
                level = int(255 * (1.0 - share))
                row.extend([(255, level, level)] * zoom)
            pixels.extend([row] * zoom)
        pixels.extend(legend(columns * zoom, args.scale, net))
        write_png(os.path.join(args.out, net + "_drop.png"), pixels, columns * zoom, len(pixels))

    with open(os.path.join(args.out, "drop_summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join("drop_map: " + line for line in summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
