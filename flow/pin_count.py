#!/usr/bin/env python3
# routed input pins by unit of a synthesized netlist, the measure of routing
# demand that the cell counts miss. Clocks and the pins that a slice joins
# internally (carry in, the inputs of PFUMX and L6MUX21) are not counted.
import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ooc_floorplan import load_floorplan

INTERNAL = {("CCU2C", "CIN"), ("PFUMX", "ALUT"), ("PFUMX", "BLUT"), ("L6MUX21", "D0"), ("L6MUX21", "D1")}
COUNTED = ("LUT4", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_FF")


def signal_names(module, prefix):
    # the first public name of every bit under the prefix
    names = {}
    for name, net in module["netnames"].items():
        if not name.startswith(prefix) or net.get("hide_name"):
            continue
        for bit in net["bits"]:
            names.setdefault(bit, name[len(prefix):])
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--within", help="split the cells under this name prefix by the signal that they drive")
    arguments = parser.parse_args()

    design = json.load(open(arguments.netlist))
    tops = [module for module in design["modules"].values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise SystemExit(f"pin_count: {arguments.netlist} has {len(tops)} top modules")
    top = tops[0]
    unit_of = load_floorplan(None)["unit_of"]
    names = signal_names(top, arguments.within) if arguments.within else {}

    pins = collections.Counter()
    cells = collections.defaultdict(collections.Counter)
    for name, cell in top["cells"].items():
        if arguments.within:
            if not name.startswith(arguments.within):
                continue
            outputs = [bit for port, bits in cell["connections"].items()
                       if cell["port_directions"].get(port) == "output" for bit in bits]
            label = next((names[bit] for bit in outputs if bit in names), "unnamed")
            group = re.sub(r"_(LUT4|TRELLIS_FF|CCU2C|PFUMX|L6MUX21)_.*", "", re.sub(r"\[\d+\]", "", label)).split(".")[0]
        else:
            group = unit_of(name) or "top"
        cells[group][cell["type"]] += 1
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input" or port == "CLK" or (cell["type"], port) in INTERNAL:
                continue
            pins[group] += sum(1 for bit in bits if bit not in ("0", "1", "x", "z"))
    if not pins:
        raise SystemExit(f"pin_count: no cell counted in {arguments.netlist}")

    total = sum(pins.values())
    print(f"{'group':32s} {'pins':>8s} {'share':>6s}  " + " ".join(f"{kind:>10s}" for kind in COUNTED))
    for group, count in pins.most_common():
        print(f"{group:32s} {count:8d} {count / total:6.1%}  " + " ".join(f"{cells[group][kind]:10d}" for kind in COUNTED))
    print(f"{'total':32s} {total:8d}")


if __name__ == "__main__":
    main()
