#!/usr/bin/env python3
# slices that the flip-flops of each region need at two per slice, where
# the two must share clock, clock enable, set or reset and their modes
import argparse
import collections
import json
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ooc_floorplan import load_floorplan, read_boxes

SETTINGS = ("CLKMUX", "CEMUX", "LSRMUX", "SRMODE", "REGSET")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized netlist with full-design cell names")
    parser.add_argument("--region", help="count every flip-flop against this region, as for one unit")
    parser.add_argument("--boxes", metavar="VARIANT", help="count against the out-of-context boxes of this variant "
                        "in flow/ooc_boxes.tsv instead of the full-size rectangles")
    arguments = parser.parse_args()

    floorplan = load_floorplan(None)
    design = json.load(open(arguments.netlist))
    tops = [module for module in design["modules"].values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise SystemExit(f"ooc_control_sets: {arguments.netlist} has {len(tops)} top modules")
    if arguments.region and arguments.region not in floorplan["REGIONS"]:
        raise SystemExit(f"ooc_control_sets: no region named {arguments.region}")

    sets = collections.defaultdict(collections.Counter)
    for name, cell in tops[0]["cells"].items():
        if cell["type"] != "TRELLIS_FF":
            continue
        unit = arguments.region or floorplan["unit_of"](name)
        if unit is None:
            continue
        ports = cell["connections"]
        key = (*(tuple(ports.get(port, ())) for port in ("CLK", "CE", "LSR")),
               *(cell["parameters"].get(setting, "") for setting in SETTINGS))
        sets[unit][key] += 1
    if not sets:
        raise SystemExit(f"ooc_control_sets: no flip-flop of a region in {arguments.netlist}")

    print("region      flip-flops  sets  slices needed")
    for unit, counter in sorted(sets.items()):
        if arguments.boxes:
            row = read_boxes()[(unit, arguments.boxes)]
            rectangle = (row["x0"], row["y0"], row["x1"], row["y1"])
        else:
            rectangle = floorplan["REGIONS"][unit]
        slices = 4 * floorplan["logic_tiles"](*rectangle)
        needed = sum(math.ceil(count / 2) for count in counter.values())
        print(f"{unit:10s} {sum(counter.values()):11d} {len(counter):5d} {needed:6d} of {slices:6d} {needed / slices:5.0%}")


if __name__ == "__main__":
    main()
