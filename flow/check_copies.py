#!/usr/bin/env python3
import argparse
import fnmatch
import json
import sys

# flip-flop cells of synth_ecp5 and of the nextpnr packer, and the generic
# ones in case the netlist was written before technology mapping
FLIP_FLOPS = {"TRELLIS_FF", "$_DFF_P_", "$_DFF_PN0_", "$_DFF_PN1_", "$_DFFE_PP_", "$_DFFE_PN0P_",
              "$dff", "$adff", "$dffe", "$adffe"}
ATTRIBUTE = "register_copy"


def fail(message):
    sys.exit(f"copies: {message}")


def read_table(path):
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2 or not fields[1].strip().isdigit() or not fields[0].strip():
            fail(f"{path}:{number}: expected a name pattern and a minimum count separated by a tab")
        rows.append((fields[0].strip(), int(fields[1])))
    if not rows:
        fail(f"{path} lists no copies")
    return rows


def pick_module(design, top):
    modules = design.get("modules", {})
    if top:
        if top not in modules:
            fail(f"module {top} is not in the netlist")
        return modules[top]
    tops = [module for module in modules.values() if int(str(module.get("attributes", {}).get("top", "0")), 2)]
    if len(tops) != 1:
        fail(f"the netlist has {len(tops)} top modules; name one with --top")
    return tops[0]


def main():
    parser = argparse.ArgumentParser(description="count the kept register copies of a netlist against a table")
    parser.add_argument("netlist", help="Yosys JSON, synthesized or packed")
    parser.add_argument("--table", default="flow/copies.tsv")
    parser.add_argument("--top")
    arguments = parser.parse_args()

    rows = read_table(arguments.table)
    try:
        design = json.load(open(arguments.netlist))
    except (OSError, ValueError) as error:
        fail(f"cannot read {arguments.netlist}: {error}")
    module = pick_module(design, arguments.top)

    copies = {}
    flip_flops = 0
    for name, cell in module.get("cells", {}).items():
        if cell["type"] not in FLIP_FLOPS:
            continue
        flip_flops += 1
        group = cell.get("attributes", {}).get(ATTRIBUTE)
        if group is not None:
            copies.setdefault(group, set()).add(name)
    if flip_flops == 0:
        fail(f"no flip-flop in {arguments.netlist}; is it a mapped netlist?")

    failures = 0
    for pattern, minimum in rows:
        found = set()
        for group, cells in copies.items():
            if fnmatch.fnmatchcase(group, pattern):
                found |= cells
        status = "ok" if len(found) >= minimum else "TOO FEW"
        failures += status != "ok"
        print(f"copies: {pattern:20s} {len(found):5d} flip-flops, at least {minimum} wanted, {status}")
    if failures:
        fail(f"{failures} of {len(rows)} groups have fewer copies than the table wants; were they merged?")
    print(f"copies: {len(rows)} groups, {sum(len(cells) for cells in copies.values())} copy flip-flops of {flip_flops}")


if __name__ == "__main__":
    main()
