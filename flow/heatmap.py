#!/usr/bin/env python3
"""Sum a router2 congestion heat map by unit and by die area."""

import argparse
import csv
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan import PATTERNS  # noqa: E402
from placement_png import write_png  # noqa: E402


def unit_of(net):
    return next((unit for unit, pattern in PATTERNS if pattern.match(net)), "other")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("prefix", help="the --router2-heatmap prefix of the run")
    parser.add_argument("iteration", type=int)
    parser.add_argument("--png", help="write the overuse by tile as a picture")
    args = parser.parse_args()

    by_net = Path(f"{args.prefix}_congestion_by_net_{args.iteration}.csv")
    by_tile = Path(f"{args.prefix}_congestion_by_coordinate_{args.iteration}.csv")
    for path in (by_net, by_tile):
        if not path.is_file():
            sys.exit(f"heatmap: {path} is missing")

    units = Counter()
    with by_net.open() as handle:
        for row in csv.reader(handle):
            if len(row) != 2 or not row[1].strip().isdigit():
                sys.exit(f"heatmap: unparsed line in {by_net}: {row}")
            units[unit_of(row[0])] += int(row[1])
    total = sum(units.values())
    if total == 0:
        sys.exit("heatmap: no overuse in the net table")
    print(f"overuse by unit, iteration {args.iteration}, total {total}")
    for unit, count in units.most_common():
        print(f"  {unit:12s} {count:7d} {100 * count / total:5.1f}%")

    # one line per column x, one entry per row y
    grid = []
    with by_tile.open() as handle:
        for line in handle:
            entries = [entry for entry in line.strip().split(",") if entry != ""]
            grid.append([int(entry) for entry in entries])
    width = len(grid)
    height = max(len(column) for column in grid)
    ninths = Counter()
    for x, column in enumerate(grid):
        for y, value in enumerate(column):
            ninths[(3 * x // width, 3 * y // height)] += value
    print("overuse by ninth of the die (columns left to right, rows top to bottom)")
    for third_y in range(3):
        print("  " + " ".join(f"{ninths[(third_x, third_y)]:7d}" for third_x in range(3)))

    if args.png:
        scale = 4
        peak = max(max(column) for column in grid) or 1
        pixels = []
        for y in range(height * scale):
            row = []
            for x in range(width * scale):
                column = grid[x // scale]
                value = column[y // scale] if y // scale < len(column) else 0
                level = int(255 * min(1.0, value / peak) ** 0.5)
                row += (level, 0, 255 - level) if value else (255, 255, 255)
            pixels.append(row)
        write_png(args.png, width * scale, height * scale, pixels)

if __name__ == "__main__":
    main()
