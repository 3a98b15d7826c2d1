#!/usr/bin/env python3
"""Count the logic cells in front of each flip-flop of a synthesized unit, per clock."""

import argparse
import collections
import json
import sys

COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21"}
SEQUENTIAL = {"TRELLIS_FF", "TRELLIS_DPR16X4"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="Yosys JSON netlist after synth_ecp5")
    parser.add_argument("--top", required=True)
    parser.add_argument("--limit", type=int, default=2, help="list the flip-flops above this depth")
    arguments = parser.parse_args()

    design = json.load(open(arguments.netlist))
    if arguments.top not in design["modules"]:
        sys.exit(f"logic_depth: no module {arguments.top} in {arguments.netlist}")
    module = design["modules"][arguments.top]
    cells = module["cells"]

    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            names.setdefault(bit, name)

    driver = {}
    for name, cell in cells.items():
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    driver[bit] = name

    def inputs(cell):
        for port, direction in cell["port_directions"].items():
            if direction == "input":
                for bit in cell["connections"][port]:
                    source = driver.get(bit)
                    if source is not None and cells[source]["type"] in COMBINATIONAL:
                        yield port, source

    # a carry chain counts as one level however long it is, because the carry
    # between its cells does not leave the dedicated path
    depth = {}

    def cell_depth(name, visiting):
        if name in depth:
            return depth[name]
        if name in visiting:
            sys.exit(f"logic_depth: combinational loop through {name}")
        visiting.add(name)
        result = 1
        for port, source in inputs(cells[name]):
            along_chain = port == "CIN" and cells[source]["type"] == "CCU2C"
            result = max(result, cell_depth(source, visiting) + (0 if along_chain else 1))
        visiting.discard(name)
        depth[name] = result
        return result

    rows = []
    for name, cell in cells.items():
        if cell["type"] not in SEQUENTIAL:
            continue
        clock = cell["connections"].get("CLK") or cell["connections"].get("WCK")
        clock_name = names.get(clock[0], "?") if clock else "?"
        levels = max((cell_depth(source, set()) for _, source in inputs(cell)), default=0)
        source = cell["attributes"].get("src", "").split("|")[0]
        rows.append((clock_name, levels, source))
    if not rows:
        sys.exit("logic_depth: no flip-flops found")

    for clock in sorted({row[0] for row in rows}):
        mine = [row for row in rows if row[0] == clock]
        counts = collections.Counter(row[1] for row in mine)
        print(f"{clock}: {len(mine)} flip-flops, " +
              ", ".join(f"{count} at depth {levels}" for levels, count in sorted(counts.items())))
        above = collections.Counter((row[1], row[2]) for row in mine if row[1] > arguments.limit)
        for (levels, source), count in sorted(above.items(), reverse=True):
            print(f"  depth {levels}: {count} at {source}")


if __name__ == "__main__":
    main()
