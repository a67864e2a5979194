#!/usr/bin/env python3
# Routing congestion map of a global route
#
# Reads the guides that scripts/route_guides.tcl wrote, counts the tracks that
# they take in square tiles on each routing layer, and draws for each tile
# the fullest layer from M2 to M7 (white empty, yellow half, red full, purple
# over), with the macros in grey, over a legend bar with the share of the
# tracks at its ticks and a purple block for tiles over full. Prints the fullest tiles and the M6 tracks
# that cross each given vertical line, such as one over a macro column.
# A guide is a box of whole gcells. It takes one track of its layer across
# each gcell edge that it spans along the layer's direction, as the router
# counts it, so a guide of one gcell (a via or a pin's access) takes none.
# Capacity is the tile over the layer's pitch, less the router's reserve,
# with no allowance for macro obstructions or supply wires: the map shows
# demand, and the router's own report gives overflow.

import argparse
import os
import struct
import sys
import zlib

from drop_map import draw_text

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def colour(share):
    # White to yellow to red up to full, purple beyond
    if share > 1.0:
        return (150, 0, 150)
    if share <= 0.5:
        return (255, 255, int(255 * (1.0 - 2.0 * share)))
    return (255, int(255 * (2.0 - 2.0 * share)), 0)


def legend(width):
    # Return rows below the map: the colour scale from empty to full at its
    # ticks, a purple block for over full, and a grey one for the macros
    size = 2
    bar_left, bar_right = 10, max(10 + 120, width - 150)
    height = 5 * size * 2 + 30
    canvas = [[(255, 255, 255)] * width for _ in range(height)]
    for column in range(bar_left, bar_right):
        share = (column - bar_left) / float(bar_right - bar_left - 1)
        for line in range(6, 18):
            canvas[line][column] = colour(share)
    for left, fill, label in ((bar_right + 40, (150, 0, 150), ">100%"), (bar_right + 100, (200, 200, 200), "MACRO")):
        for line in range(6, 18):
            for column in range(left, min(width, left + 24)):
                canvas[line][column] = fill
        draw_text(canvas, label, min(left, width - len(label) * 4 * size), 24, size)
    for line in (5, 18):
        for column in range(bar_left - 1, bar_right + 1):
            canvas[line][column] = (0, 0, 0)
    for line in range(5, 19):
        canvas[line][bar_left - 1] = canvas[line][bar_right] = (0, 0, 0)
    for value in (0, 25, 50, 75, 100):
        column = bar_left + int(round((bar_right - bar_left - 1) * value / 100.0))
        for line in range(18, 22):
            canvas[line][column] = (0, 0, 0)
        if value % 50 == 0:
            label = "%d%%" % value
            left = min(max(0, column - len(label) * 2 * size // 2), width - len(label) * 4 * size)
            draw_text(canvas, label, left, 24, size)
    return canvas


def main():
    parser = argparse.ArgumentParser(description="Draws the track demand of a global route.")
    parser.add_argument("--guides", required=True)
    parser.add_argument("--tile", type=float, default=5.0)
    parser.add_argument("--reserve", type=float, default=0.10, help="share of each layer kept for the detailed router")
    parser.add_argument("--cut", type=float, nargs="*", default=[], help="x in um of vertical lines to count M6 crossings at")
    parser.add_argument("--png", required=True)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    guides, macros, pitch, direction, die = [], [], {}, {}, None
    with open(args.guides) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            try:
                if words[0] == "guide":
                    guides.append((words[1], *map(float, words[2:6])))
                elif words[0] == "macro":
                    macros.append(tuple(map(float, words[2:6])))
                elif words[0] == "die":
                    die = tuple(map(float, words[2:6]))
                elif words[0] == "layer":
                    direction[words[1]], pitch[words[1]] = words[2], float(words[3])
                else:
                    raise ValueError
            except (ValueError, IndexError):
                sys.exit("congestion_map: FAIL, cannot read line %d of %s" % (number, args.guides))
    if not guides or die is None or any(layer not in pitch for layer in LAYERS):
        sys.exit("congestion_map: FAIL, %s lacks guides, the die or a layer" % args.guides)

    tile = args.tile
    columns, lines = int(die[2] / tile) + 1, int(die[3] / tile) + 1
    demand = {layer: [[0.0] * columns for _ in range(lines)] for layer in LAYERS}
    crossings = {cut: 0 for cut in args.cut}
    for layer, x0, y0, x1, y1 in guides:
        if layer not in demand:
            continue
        horizontal = direction[layer] == "HORIZONTAL"
        if layer == "M6":
            for cut in args.cut:
                if x0 < cut < x1 and x1 - x0 > (y1 - y0) * 1.01:
                    crossings[cut] += 1
        length = (x1 - x0) if horizontal else (y1 - y0)
        gcell = (y1 - y0) if horizontal else (x1 - x0)
        if length <= gcell * 1.01:
            continue
        weight = (length - gcell) / length
        grid = demand[layer]
        for line in range(max(0, int(y0 / tile)), min(lines, int(y1 / tile) + 1)):
            for column in range(max(0, int(x0 / tile)), min(columns, int(x1 / tile) + 1)):
                left, right = max(x0, column * tile), min(x1, (column + 1) * tile)
                bottom, top = max(y0, line * tile), min(y1, (line + 1) * tile)
                if right <= left or top <= bottom:
                    continue
                # One track over the overlapped length, in tiles' worth
                grid[line][column] += weight * (right - left if horizontal else top - bottom) / tile

    fullest = [[(0.0, "") for _ in range(columns)] for _ in range(lines)]
    shares = []
    for layer in LAYERS:
        capacity = tile / pitch[layer] * (1.0 - args.reserve)
        for line in range(lines):
            for column in range(columns):
                share = demand[layer][line][column] / capacity
                if share > fullest[line][column][0]:
                    fullest[line][column] = (share, layer)
                shares.append((share, layer, column, line))
    shares.sort(reverse=True)
    title = args.title + ": " if args.title else ""
    print("congestion_map: %s%d guides in %d x %d tiles of %.1f um" % (title, len(guides), columns, lines, tile))
    for share, layer, column, line in shares[:6]:
        print("congestion_map: %s%s at x %.0f-%.0f um, y %.0f-%.0f um: %.0f%% of the tracks after the reserve"
              % (title, layer, column * tile, (column + 1) * tile, line * tile, (line + 1) * tile, 100 * share))
    for layer in LAYERS:
        over = sum(1 for share in shares if share[1] == layer and share[0] > 1.0)
        half = sum(1 for share in shares if share[1] == layer and share[0] > 0.5)
        print("congestion_map: %s%s: %d tiles over half, %d over full" % (title, layer, half, over))
    m6_tracks = int(die[3] / pitch["M6"] * (1.0 - args.reserve))
    for cut in args.cut:
        print("congestion_map: %sM6 guides crossing x = %.1f um: %d, of %d tracks after the reserve"
              % (title, cut, crossings[cut], m6_tracks))

    zoom = max(1, int(600 / max(columns, lines)))
    pixels = []
    for line in reversed(range(lines)):
        row = []
        for column in range(columns):
            centre = ((column + 0.5) * tile, (line + 0.5) * tile)
            pixel = colour(fullest[line][column][0])
            if fullest[line][column][0] < 0.05 and any(m[0] <= centre[0] <= m[2] and m[1] <= centre[1] <= m[3] for m in macros):
                pixel = (200, 200, 200)
            row.extend([pixel] * zoom)
        pixels.extend([row] * zoom)
    pixels.extend(legend(columns * zoom))
    os.makedirs(os.path.dirname(os.path.abspath(args.png)), exist_ok=True)
    write_png(args.png, pixels, columns * zoom, len(pixels))
    print("congestion_map: %sdrawn to %s" % (title, args.png))
    return 0


if __name__ == "__main__":
    sys.exit(main())
