#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib

# nextpnr draws each bel as a 19.5-unit square on a 50-unit tile pitch and
# fills the used ones, so the share of filled bels per tile gives a density map
TILE = 50.0
USED = "#FF8080"


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


COLOURS = {
    "decoder0": (200, 60, 60), "decoder1": (230, 140, 40), "slices_left": (60, 110, 200),
    "slices_right": (60, 170, 200), "merger": (60, 160, 80), "core_other": (150, 150, 150),
    "shell": (140, 80, 170), "other": (90, 90, 90),
}


def read_units(path):
    counts = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3 or fields[2] not in COLOURS:
                sys.exit(f"placement_png: {path}:{number}: not an 'x y unit' line")
            tile = (int(fields[0]), int(fields[1]))
            counts.setdefault(tile, {}).setdefault(fields[2], 0)
            counts[tile][fields[2]] += 1
    if not counts:
        sys.exit(f"placement_png: {path} lists no cells")
    return {tile: max(units, key=units.get) for tile, units in counts.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("svg")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=5)
    parser.add_argument("--units", help="unit map written by flow/unit_map.py; tiles take the colour of their main unit")
    arguments = parser.parse_args()
    owners = read_units(arguments.units) if arguments.units else {}

    pattern = re.compile(r'<rect x="([\d.]+)" y="([\d.]+)" width="[\d.]+" height="[\d.]+" stroke="[^"]*" fill="([^"]*)"')
    used = {}
    total = {}
    columns = rows = 0
    with open(arguments.svg) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match:
                continue
            x, y, fill = float(match.group(1)), float(match.group(2)), match.group(3)
            if fill == "#fff":
                continue
            tile = (int(x // TILE), int(y // TILE))
            columns, rows = max(columns, tile[0] + 1), max(rows, tile[1] + 1)
            total[tile] = total.get(tile, 0) + 1
            if fill == USED:
                used[tile] = used.get(tile, 0) + 1
    if not total:
        sys.exit("placement_png: no bels found in the SVG")

    scale = arguments.scale
    pixels = []
    for row in range(rows):
        line = []
        for column in range(columns):
            count = total.get((column, row), 0)
            share = used.get((column, row), 0) / count if count else 0.0
            if count == 0:
                colour = (255, 255, 255)
            elif share == 0:
                colour = (235, 235, 235)
            elif (column, row) in owners:
                base = COLOURS[owners[(column, row)]]
                colour = tuple(int(255 - (255 - channel) * (0.35 + 0.65 * share)) for channel in base)
            else:
                level = int(255 * (1.0 - share))
                colour = (255, level, level)
            line += list(colour) * scale
        for _ in range(scale):
            pixels.append(line)
    write_png(arguments.png, columns * scale, rows * scale, pixels)
    cells = sum(used.values())
    print(f"placement_png: {cells} used bels on {columns} x {rows} tiles")


if __name__ == "__main__":
    main()
