#!/usr/bin/env python3
# slices and logic tiles that the flip-flops of each region need. nextpnr-ecp5
# puts two flip-flops in a slice only when they share clock enable, and every
# flip-flop of a tile must share clock and set or reset with their modes.
import argparse
import collections
import json
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ooc_floorplan import load_floorplan, read_boxes

TILE_SETTINGS = ("CLKMUX", "LSRMUX", "SRMODE")
SLICE_SETTINGS = ("CEMUX", "GSR")


def needs(flip_flops):
    # flip_flops: (unit, clock, enable, reset, settings) for every flip-flop
    groups = collections.defaultdict(lambda: collections.defaultdict(collections.Counter))
    for unit, clock, enable, reset, settings in flip_flops:
        tile = (clock, reset, *(settings.get(name, "") for name in TILE_SETTINGS))
        pair = (enable, *(settings.get(name, "") for name in SLICE_SETTINGS))
        groups[unit][tile][pair] += 1
    found = {}
    for unit, tiles in groups.items():
        slices = {tile: sum(math.ceil(count / 2) for count in pairs.values()) for tile, pairs in tiles.items()}
        found[unit] = {"ff": sum(sum(pairs.values()) for pairs in tiles.values()),
                       "sets": sum(len(pairs) for pairs in tiles.values()),
                       "slices": sum(slices.values()),
                       "tiles": sum(math.ceil(count / 4) for count in slices.values())}
    return found


def netlist_flip_flops(path, unit_of):
    design = json.load(open(path))
    tops = [module for module in design["modules"].values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise SystemExit(f"ooc_control_sets: {path} has {len(tops)} top modules")
    for name, cell in tops[0]["cells"].items():
        if cell["type"] != "TRELLIS_FF":
            continue
        unit = unit_of(name)
        if unit is None:
            continue
        ports = cell["connections"]
        yield (unit, *(tuple(ports.get(port, ())) for port in ("CLK", "CE", "LSR")), cell["parameters"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized netlist with full-design cell names")
    parser.add_argument("--region", help="count every flip-flop against this region, as for one unit")
    parser.add_argument("--boxes", metavar="VARIANT", help="count against the out-of-context boxes of this variant "
                        "in flow/ooc_boxes.tsv instead of the full-size rectangles")
    arguments = parser.parse_args()

    floorplan = load_floorplan(None)
    if arguments.region and arguments.region not in floorplan["REGIONS"]:
        raise SystemExit(f"ooc_control_sets: no region named {arguments.region}")
    unit_of = (lambda name: arguments.region) if arguments.region else floorplan["unit_of"]
    found = needs(netlist_flip_flops(arguments.netlist, unit_of))
    if not found:
        raise SystemExit(f"ooc_control_sets: no flip-flop of a region in {arguments.netlist}")

    print("region      flip-flops  sets  slices needed          tiles needed")
    for unit, need in sorted(found.items()):
        if arguments.boxes:
            row = read_boxes()[(unit, arguments.boxes)]
            rectangle = (row["x0"], row["y0"], row["x1"], row["y1"])
        else:
            rectangle = floorplan["REGIONS"][unit]
        tiles = floorplan["logic_tiles"](*rectangle)
        print(f"{unit:10s} {need['ff']:11d} {need['sets']:5d} {need['slices']:6d} of {4 * tiles:6d} "
              f"{need['slices'] / (4 * tiles):5.0%} {need['tiles']:6d} of {tiles:5d} {need['tiles'] / tiles:5.0%}")


if __name__ == "__main__":
    main()
