#!/usr/bin/env python3
# sizes the out-of-context box of every unit for flow/ooc_boxes.tsv (make ooc-boxes)
import argparse
import ast
import bisect
import concurrent.futures
import json
import math
import os
import re
import statistics
import subprocess
import sys

FLOW = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, FLOW)
from ooc_floorplan import BOX_COLUMNS, BOXES, load_floorplan

DEVICE = ["--85k", "--package", "CABGA554", "--speed", "8"]
FILL = 0.75
LOWEST = 0.70

# a 2:1 box costs as much as four tiles off the centre, and a point of fill below FILL one tile
ASPECT_WEIGHT = 4.0
FILL_WEIGHT = 100.0

# carry chains start at least this many columns from the box's right edge
CARRY_COLUMNS = 4


def cell_order(netlist, lpf, folder):
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "cell_order.txt")
    if os.path.exists(path):
        os.remove(path)
    command = ["nextpnr-ecp5", *DEVICE, "--json", netlist, "--lpf", lpf, "--placer", "static", "--seed", "1",
               "--pre-place", os.path.join(FLOW, "cell_order.py"), "--log", os.path.join(folder, "order.log")]
    subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, timeout=3600,
                   env=dict(os.environ, CELL_ORDER=path, TMPDIR="/tmp"))
    lines = open(path).read().splitlines() if os.path.exists(path) else []
    if not lines or not lines[-1].startswith("end\t") or int(lines[-1].split("\t")[1]) != len(lines) - 1:
        raise SystemExit(f"ooc_boxes: nextpnr wrote no whole cell list for {netlist}, see {folder}/order.log")
    return [tuple(line.split("\t")) for line in lines[:-1]]


def unit_map_groups():
    # the coarse groups of flow/unit_map.py, read from its source
    tree = ast.parse(open(os.path.join(FLOW, "unit_map.py")).read())
    for node in tree.body:
        if isinstance(node, ast.Assign) and getattr(node.targets[0], "id", None) == "UNITS":
            return [(re.compile(pattern), group) for pattern, group in ast.literal_eval(node.value)]
    raise SystemExit("ooc_boxes: flow/unit_map.py no longer defines UNITS")


def footprints(reference, cells, floorplan):
    # the tile of every logic cell of each unit in the routed reference run. The
    # dump gives coarse groups only, so each line is named from the cell list and
    # every line's group must match its name.
    path = os.path.join(reference, "unit_map.txt")
    tiles = [line.split() for line in open(path) if not line.startswith("#")]
    if len(tiles) != len(cells):
        raise SystemExit(f"ooc_boxes: {path} has {len(tiles)} cells, the packed netlist {len(cells)}")
    groups = unit_map_groups()
    spots = {}
    for number, ((x, y, group), (name, kind)) in enumerate(zip(tiles, cells), 1):
        expected = next((found for pattern, found in groups if pattern.match(name)), "other")
        if expected != group:
            raise SystemExit(f"ooc_boxes: {path} line {number} is {group}, but cell {name} is {expected}")
        unit = floorplan["unit_of"](name)
        if unit and kind in floorplan["LOGIC_TYPES"]:
            spots.setdefault(unit, []).append((int(x), int(y)))
    return {unit: (statistics.median(x for x, _ in found), statistics.median(y for _, y in found))
            for unit, found in spots.items()}


class Die:
    def __init__(self, floorplan):
        self.logic = floorplan["LOGIC"]
        x0, y0, x1, y1 = self.logic
        special = floorplan["SPECIAL_ROWS"]
        self.rows_below = {y0 - 1: 0}
        for y in range(y0, y1 + 1):
            self.rows_below[y] = self.rows_below[y - 1] + (y not in special)

    def sites(self, x0, y0, x1, y1):
        return 8 * (x1 - x0 + 1) * (self.rows_below[y1] - self.rows_below[y0 - 1])


def overlaps(first, second):
    return not (first[2] < second[0] or second[2] < first[0] or first[3] < second[1] or second[3] < first[1])


def search(die, cells, hard, carry, centre, taken=(), smallest=False):
    # the box nearest the centre, nearest a square and nearest FILL, whose fill
    # lies between LOWEST and FILL and which holds every locked site and the
    # longest carry chain; with smallest, the box of fewest sites that holds them
    left, bottom, right, top = die.logic
    narrowest = -(-carry // 8) + CARRY_COLUMNS
    ys = list(range(bottom, top + 1))
    counts = [die.rows_below[y] for y in ys]
    best = None
    for x0 in range(left, (hard[0] if hard else right) + 1):
        for x1 in range(max(x0 + narrowest - 1, hard[2] if hard else x0), right + 1):
            width = x1 - x0 + 1
            least_rows = cells / FILL / (8 * width)
            for y0 in range(bottom, (hard[1] if hard else top) + 1):
                wanted = die.rows_below[y0 - 1] + math.ceil(least_rows)
                index = bisect.bisect_left(counts, wanted)
                if index == len(ys):
                    break
                y1 = max(ys[index], hard[3] if hard else y0)
                sites = die.sites(x0, y0, x1, y1)
                if cells / sites < LOWEST and not smallest:
                    continue
                box = (x0, y0, x1, y1)
                if any(overlaps(box, other) for other in taken):
                    continue
                height = y1 - y0 + 1
                cost = math.hypot((x0 + x1) / 2 - centre[0], (y0 + y1) / 2 - centre[1]) + \
                    ASPECT_WEIGHT * abs(math.log2(width / height)) + FILL_WEIGHT * (FILL - cells / sites)
                if smallest:
                    cost = (sites, cost)
                if best is None or cost < best[0]:
                    best = (cost, box, sites)
    return best


def span(sites):
    if not sites:
        return None
    xs = [x for x, _, _ in sites]
    ys = [y for _, y, _ in sites]
    return min(xs), min(ys), max(xs), max(ys)


def need(count):
    # flip-flops of one tile share clock and set or reset, so a unit of many
    # control sets needs more sites than it has cells
    return max(count["lut"], count["ff"], 8 * count["ff_tiles"])


def size(die, unit, variant, count, centre, taken=()):
    cells = need(count)
    hard = span(count["hard"])
    # a unit whose locked sites span more than its share takes the smallest box around them
    found = search(die, cells, hard, count["carry"], centre, taken) or \
        search(die, cells, hard, count["carry"], centre, taken, smallest=True)
    if not found:
        raise SystemExit(f"ooc_boxes: no box for {unit} {variant}")
    _, box, sites = found
    return {"unit": unit, "variant": variant, "x0": box[0], "y0": box[1], "x1": box[2], "y1": box[3],
            "lut": count["lut"], "ff": count["ff"], "ff_tiles": count["ff_tiles"], "sites": sites, "fill": f"{cells / sites:.3f}",
            "hard": ",".join(map(str, hard)) if hard else "-", "carry": count["carry"],
            "centre": f"{centre[0]:g},{centre[1]:g}"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--counts", required=True, help="from flow/ooc.py --count")
    parser.add_argument("--reference-a", required=True, help="routed run of variant A with unit_map.txt")
    parser.add_argument("--netlist-a", required=True, help="the netlist of that run")
    parser.add_argument("--reference-b", required=True)
    parser.add_argument("--netlist-b", required=True)
    parser.add_argument("--lpf", default="constraints/c2rx.lpf")
    parser.add_argument("--work", default="build/ooc_boxes")
    parser.add_argument("--out", default=BOXES)
    arguments = parser.parse_args()

    counts = json.load(open(arguments.counts))
    for label, units in counts.items():
        for unit, count in units.items():
            if "ff_tiles" not in count:
                raise SystemExit(f"ooc_boxes: {arguments.counts} gives no flip-flop tiles for {unit} of {label}, "
                                 "count again with flow/ooc.py --count")
    floorplan = load_floorplan(None)
    die = Die(floorplan)
    references = {"a": (arguments.reference_a, arguments.netlist_a), "b": (arguments.reference_b, arguments.netlist_b)}
    with concurrent.futures.ThreadPoolExecutor(2) as pool:
        orders = {variant: pool.submit(cell_order, netlist, arguments.lpf, os.path.join(arguments.work, variant))
                  for variant, (_, netlist) in references.items()}
        centres = {variant: footprints(references[variant][0], orders[variant].result(), floorplan)
                   for variant in references}

    rows = []
    for label, units in sorted(counts.items()):
        if label == "shell":
            continue
        name, variant = label.split()
        variant = variant.lower()
        if list(units) != [name]:
            raise SystemExit(f"ooc_boxes: counts of {label} name {', '.join(units)}")
        rows.append(size(die, name, variant, units[name], centres[variant][name]))

    # the shell units share one run, so their boxes must not overlap; each keeps
    # the centre of its full-size region beside its pins, the largest first
    if "shell" not in counts:
        raise SystemExit("ooc_boxes: no counts of the shell-only build")
    shell = counts["shell"]
    taken = []
    for unit in sorted(floorplan["SHELL_UNITS"], key=lambda unit: -need(shell[unit])):
        x0, y0, x1, y1 = floorplan["REGIONS"][unit]
        row = size(die, unit, "a", shell[unit], ((x0 + x1) / 2, (y0 + y1) / 2), taken)
        taken.append((row["x0"], row["y0"], row["x1"], row["y1"]))
        rows.append(row)

    with open(arguments.out, "w") as handle:
        handle.write("# generated by flow/ooc_boxes.py from the packed counts of flow/ooc.py --count and the "
                     "routed reference runs; do not edit\n")
        runs = [os.path.join(*os.path.normpath(path).split(os.sep)[-3:]) for path in (arguments.reference_a,
                                                                                    arguments.reference_b)]
        handle.write(f"# reference runs {runs[0]} and {runs[1]}, fill {FILL:.0%} of the LUT, FF or flip-flop tile need\n")
        handle.write("\t".join(BOX_COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(str(row[column]) for column in BOX_COLUMNS) + "\n")
    print(open(arguments.out).read(), end="")


if __name__ == "__main__":
    main()
