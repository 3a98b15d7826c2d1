#!/usr/bin/env python3
# Fails where a register with an asynchronous clear takes data, through
# combinational cells, from a register of the same clock whose clear has an
# asynchronous source that its own clear has not. Registers without an
# asynchronous clear are not checked, neither as the source nor as the sink
# of a pair, so a reset-domain crossing into such a register goes unseen.
import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_crossings import InputError, clock_name, read_table  # noqa: E402

COMBINATIONAL = {
    "LUT4": {"Z": ("A", "B", "C", "D")},
    "CCU2C": {output: ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN") for output in ("S0", "S1", "COUT")},
    "PFUMX": {"Z": ("ALUT", "BLUT", "C0")},
    "L6MUX21": {"Z": ("D0", "D1", "SD")},
    # LUT RAM is written at clock edges, so only its read address is a path
    "TRELLIS_DPR16X4": {"DO": ("RAD",)},
    "DELAYF": {"Z": ("A",)},
    "DELAYG": {"Z": ("A",)},
    "TRELLIS_IO": {"O": ("B",)},
    "DCCA": {"CLKO": ("CLKI", "CE")},
    "$_TBUF_": {"Y": ("A", "E")},
}
STARTS = {"TRELLIS_FF", "DP16KD", "PDPW16KD", "EHXPLLL", "IDDRX1F", "ODDRX1F", "IDDRX2F", "ODDRX2F",
          "ECLKSYNCB", "CLKDIVF", "DCSC", "OSCG", "ALU54B", "$scopeinfo"}
REGISTER = "TRELLIS_FF"
AUTONAME = re.compile(r"_(TRELLIS_FF|LUT4|CCU2C|TRELLIS_DPR16X4|PFUMX|L6MUX21|DP16KD|MULT18X18D)_")


def fanin(cell, port):
    # input pins with a combinational arc to this output, None where a path starts
    kind = cell["type"]
    if kind in COMBINATIONAL:
        return COMBINATIONAL[kind].get(port, ())
    if kind == "MULT18X18D":
        if any(name.startswith("CLK") for name in cell["connections"]):
            return None
        return tuple(name for name, direction in cell["port_directions"].items() if direction == "input")
    if kind in STARTS:
        return None
    raise InputError(f"cell type {kind} is not known to the check")


class Netlist:
    def __init__(self, path, top):
        try:
            design = json.load(open(path))
        except OSError as error:
            raise InputError(f"{path}: {error.strerror}")
        except (ValueError, UnicodeDecodeError) as error:
            raise InputError(f"{path}: not a Yosys JSON netlist ({error})")
        modules = design.get("modules") if isinstance(design, dict) else None
        if not isinstance(modules, dict) or not modules:
            raise InputError(f"{path}: no modules")
        if top is None:
            tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
            if len(tops) != 1 and len(modules) == 1:
                tops = list(modules)
            if len(tops) != 1:
                raise InputError(f"{path}: no single top module, name it with --top")
            top = tops[0]
        if top not in modules:
            raise InputError(f"{path}: module {top} not found")
        try:
            self.read(modules[top])
        except (KeyError, IndexError, TypeError, AttributeError) as error:
            raise InputError(f"{path}: module {top} is malformed ({error!r})")
        if not self.registers:
            raise InputError(f"{path}: no {REGISTER} cells, the netlist is not mapped to the ECP5")

    def read(self, module):
        self.cells = module["cells"]

        self.ports = {}
        for name, port in module.get("ports", {}).items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] in ("input", "inout") and not isinstance(bit, str):
                    self.ports[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"

        self.driver = {}
        for name, cell in self.cells.items():
            directions = cell["port_directions"]
            for port, bits in cell["connections"].items():
                if port not in directions:
                    raise InputError(f"cell {name} ({cell['type']}) has no direction for port {port}")
                if directions[port] == "output":
                    for bit in bits:
                        if not isinstance(bit, str):
                            self.driver[bit] = (name, port)

        # net names: those that Yosys made up from cell and port names come last
        self.aliases = defaultdict(list)
        for net, entry in module.get("netnames", {}).items():
            for index, bit in enumerate(entry["bits"]):
                if not isinstance(bit, str):
                    label = net if len(entry["bits"]) == 1 else f"{net}[{index}]"
                    rank = (entry.get("hide_name", 0), AUTONAME.search(label) is not None, len(label), label)
                    self.aliases[bit].append((rank, label))
        self.names = {bit: min(labels)[1] for bit, labels in self.aliases.items()}

        self.registers = {}
        for name, cell in self.cells.items():
            if cell["type"] != REGISTER:
                continue
            connections = cell["connections"]
            parameters = cell.get("parameters", {})
            clear = connections.get("LSR", ["0"])[0]
            asynchronous = str(parameters.get("SRMODE", "LSR_OVER_CE")).strip() == "ASYNC"
            enabled = str(parameters.get("CEMUX", "1")).strip() in ("CE", "INV") and "CE" in connections
            inputs = [connections["DI"][0]]
            if enabled:
                inputs.append(connections["CE"][0])
            if not asynchronous:
                inputs.append(clear)
            self.registers[name] = {
                "clock": connections["CLK"][0],
                "clear": clear if asynchronous and not isinstance(clear, str) else None,
                "data": connections["DI"][0],
                "inputs": [bit for bit in inputs if not isinstance(bit, str)],
                "enabled": enabled,
                "source": cell.get("attributes", {}).get("src", "").split("|")[0],
            }

    def name(self, bit):
        return self.names.get(bit, f"net {bit}")

    def label(self, cell):
        where = self.registers[cell]["source"]
        return f"{cell} ({os.path.basename(where)})" if where else cell

    def source_file(self, cell):
        return os.path.basename(self.registers[cell]["source"].split(":")[0])

    def clock_label(self, bit, table_clocks):
        # nextpnr names a clock from a pin after the pin, which the table follows
        candidates = [label for _, label in self.aliases.get(bit, [])]
        if bit in self.ports:
            candidates.append(self.ports[bit] + "$TRELLIS_IO_IN")
        for candidate in candidates:
            name, _ = clock_name("posedge:" + candidate, table_clocks)
            if name is not None:
                return name
        return self.name(bit)

    def clear_label(self, bit):
        # the clear pin is active high, so the reset net is behind the inverter
        for _ in range(4):
            driver = self.driver.get(bit)
            if driver is None or self.cells[driver[0]]["type"] != "LUT4":
                break
            inputs = [value[0] for key, value in self.cells[driver[0]]["connections"].items()
                      if key in ("A", "B", "C", "D") and not isinstance(value[0], str)]
            if len(inputs) != 1:
                break
            bit = inputs[0]
        driver = self.driver.get(bit)
        if driver is None or driver[0] not in self.registers:
            return self.name(bit)
        copy = self.cells[driver[0]].get("attributes", {}).get("register_copy")
        where = os.path.basename(self.registers[driver[0]]["source"]) or "no source line"
        return f"{self.name(bit)} ({f'copy {copy}, ' if copy else ''}{where})"


def relay_registers(netlist):
    # flip-flops that only pass a reset on: a constant D (a reset_sync first
    # stage, a keep_register copy), or D from such a flip-flop of the same
    # clock and clear (a later reset_sync stage)
    relays = set()
    changed = True
    while changed:
        changed = False
        for name, register in netlist.registers.items():
            if name in relays or register["clear"] is None or register["enabled"]:
                continue
            data = register["data"]
            driver = None if isinstance(data, str) else netlist.driver.get(data)
            if driver is not None:
                if driver[1] != "Q" or driver[0] not in relays:
                    continue
                before = netlist.registers[driver[0]]
                if before["clock"] != register["clock"] or before["clear"] != register["clear"]:
                    continue
            elif not isinstance(data, str):
                continue
            relays.add(name)
            changed = True
    return relays


class ClearSources:
    def __init__(self, netlist, relays):
        self.netlist = netlist
        self.relays = relays
        self.memo = {}

    def leaves(self, clear, clock):
        # Only a register of this clock that reaches the clear through
        # combinational cells alone is synchronous to the clock, because its
        # path is timed from the clock edge. Any other source is asynchronous,
        # a register of this clock too where it acts through another
        # register's clear, whose clear-to-output arc nothing times.
        key = (clear, clock)
        if key in self.memo:
            return self.memo[key]
        netlist = self.netlist
        found = {}
        launched = set()
        seen = set()
        stack = [(clear, False, ())]
        while stack:
            bit, behind_clear, path = stack.pop()
            if isinstance(bit, str) or (bit, behind_clear) in seen:
                continue
            seen.add((bit, behind_clear))
            driver = netlist.driver.get(bit)
            if driver is None:
                if bit in netlist.ports:
                    found.setdefault(("port", netlist.ports[bit]), path)
                else:
                    found.setdefault(("undriven net", netlist.name(bit)), path)
                continue
            cell_name, port = driver
            cell = netlist.cells[cell_name]
            arcs = fanin(cell, port)
            if arcs is not None:
                for input_port in arcs:
                    for inner in cell["connections"].get(input_port, ()):
                        stack.append((inner, behind_clear, path))
                continue
            if cell["type"] != REGISTER:
                found.setdefault(("cell", f"{cell_name}.{port} ({cell['type']})"), path)
                continue
            register = netlist.registers[cell_name]
            relay = cell_name in self.relays
            if relay or (register["clock"] == clock and not behind_clear):
                # a launching register must itself be cleared from this domain alone
                if not relay:
                    launched.add(cell_name)
                if register["clear"] is not None:
                    stack.append((register["clear"], True, path + (cell_name,)))
            else:
                found.setdefault(("register", f"{netlist.label(cell_name)} of {netlist.name(register['clock'])}"),
                                 path)
        self.memo[key] = (found, launched)
        return self.memo[key]


def register_sources(netlist):
    # clear classes (clock, clear net) of the registers behind every net,
    # through combinational cells, each with one register as an example
    memo = {}

    def walk(start):
        stack = [(start, False)]
        active = set()
        while stack:
            bit, expanded = stack.pop()
            if bit in memo:
                continue
            driver = netlist.driver.get(bit)
            if driver is None:
                memo[bit] = {}
                continue
            cell_name, port = driver
            cell = netlist.cells[cell_name]
            if cell["type"] == REGISTER:
                register = netlist.registers[cell_name]
                memo[bit] = {} if register["clear"] is None else {(register["clock"], register["clear"]): cell_name}
                continue
            arcs = fanin(cell, port) or ()
            inputs = [inner for input_port in arcs for inner in cell["connections"].get(input_port, ())
                      if not isinstance(inner, str)]
            if not expanded:
                if bit in active:
                    # a combinational loop adds nothing that its other inputs do not
                    memo[bit] = {}
                    continue
                active.add(bit)
                stack.append((bit, True))
                stack.extend((inner, False) for inner in inputs if inner not in memo)
                continue
            merged = {}
            for inner in inputs:
                for key, example in memo.get(inner, {}).items():
                    merged.setdefault(key, example)
            memo[bit] = merged
            active.discard(bit)
        return memo[start]

    return walk


def sources_in_class(netlist, bits, wanted):
    # every register of one clear class behind these nets, with its LUT levels
    found = {}
    stack = [(bit, 0) for bit in bits]
    seen = set()
    while stack:
        bit, levels = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        driver = netlist.driver.get(bit)
        if driver is None:
            continue
        cell_name, port = driver
        cell = netlist.cells[cell_name]
        if cell["type"] == REGISTER:
            register = netlist.registers[cell_name]
            if (register["clock"], register["clear"]) == wanted:
                found[cell_name] = min(levels, found.get(cell_name, levels))
            continue
        for input_port in fanin(cell, port) or ():
            for inner in cell["connections"].get(input_port, ()):
                stack.append((inner, levels + 1))
    return found


def under(pattern, name):
    return re.compile(pattern + r"(?=[._\[$]|$)").match(name) is not None


def entry_for(netlist, entries, source, sink, levels):
    # a synchronizer's first stage takes the reset straight on its D or enable input
    taken = [netlist.driver.get(bit) for bit in netlist.registers[sink]["inputs"]]
    if levels != 0 or (source, "Q") not in taken:
        return None
    for entry in entries:
        if under(entry["instance"], sink) and netlist.source_file(sink) == entry["file"]:
            return entry
    return None


def check(netlist, entries):
    relays = relay_registers(netlist)
    clears = ClearSources(netlist, relays)
    sources_of = register_sources(netlist)
    verdicts = {}
    failures = []
    allowed = 0
    checked = 0

    for sink, register in sorted(netlist.registers.items()):
        if register["clear"] is None:
            continue
        checked += 1
        clock = register["clock"]
        reaching = {}
        for bit in register["inputs"]:
            reaching.update(sources_of(bit))
        for source_clock, source_clear in reaching:
            if source_clock != clock or source_clear == register["clear"]:
                continue
            key = (source_clear, register["clear"], clock)
            if key not in verdicts:
                sink_leaves, _ = clears.leaves(register["clear"], clock)
                source_leaves, _ = clears.leaves(source_clear, clock)
                verdicts[key] = sorted((leaf, path) for leaf, path in source_leaves.items() if leaf not in sink_leaves)
            if not verdicts[key]:
                continue
            for source, levels in sorted(sources_in_class(netlist, register["inputs"], (clock, source_clear)).items()):
                entry = entry_for(netlist, entries, source, sink, levels)
                if entry is not None:
                    entry["used"] += 1
                    allowed += 1
                    continue
                failures.append({"source": source, "sink": sink, "clock": clock, "levels": levels,
                                 "source_clear": netlist.clear_label(source_clear),
                                 "sink_clear": netlist.clear_label(register["clear"]), "leaves": verdicts[key]})

    launched = set()
    for register in netlist.registers.values():
        if register["clear"] is not None and clears.leaves(register["clear"], register["clock"])[1]:
            launched.add(register["clear"])
    return {"failures": failures, "allowed": allowed, "checked": checked, "relays": len(relays),
            "launched": len(launched)}


def main():
    parser = argparse.ArgumentParser(description="check reset-domain crossings between registers of one clock")
    parser.add_argument("netlist", help="synthesized and flattened Yosys JSON netlist")
    parser.add_argument("--table", default="flow/crossings.tsv")
    parser.add_argument("--top", help="top module, by default the one marked as top")
    parser.add_argument("--all", action="store_true", help="print every failing pair, not one for each pair of source lines")
    arguments = parser.parse_args()

    try:
        table_clocks, _, entries = read_table(arguments.table)
        netlist = Netlist(arguments.netlist, arguments.top)
        result = check(netlist, entries)
    except InputError as error:
        print(f"check_reset_domains: {error}", file=sys.stderr)
        return 2

    # one line for each pair of source lines and clears, so a bus is reported once
    groups = defaultdict(list)
    for failure in result["failures"]:
        key = (netlist.registers[failure["source"]]["source"], netlist.registers[failure["sink"]]["source"],
               failure["source_clear"], failure["sink_clear"])
        groups[key if not arguments.all else (failure["source"], failure["sink"])].append(failure)
    for members in sorted(groups.values(), key=lambda members: (members[0]["sink"], members[0]["source"])):
        failure = members[0]
        leaves = failure["leaves"]
        text = ", ".join(f"{leaf[0]} {leaf[1]}" + (f" through {path[-1]}" if path else "") for leaf, path in leaves[:3])
        if len(leaves) > 3:
            text += f" and {len(leaves) - 3} more"
        count = f" ({len(members)} pairs)" if len(members) > 1 else ""
        print(f"FAIL {netlist.label(failure['source'])} cleared by {failure['source_clear']} -> "
              f"{netlist.label(failure['sink'])} cleared by {failure['sink_clear']}, "
              f"{netlist.clock_label(failure['clock'], table_clocks)}, through {failure['levels']} "
              f"LUT{'' if failure['levels'] == 1 else 's'}: "
              f"the source's clear has {text}, the sink's clear has not{count}")
    unused = [entry for entry in entries if entry["used"] == 0]
    for entry in unused:
        print(f"FAIL {arguments.table}:{entry['line']}: reset_entry {entry['instance']} {entry['file']} "
              f"allows no register pair in this netlist")

    failed = bool(result["failures"] or unused)
    print(f"check_reset_domains: {'FAILED' if failed else 'passed'}, {result['checked']} registers with an "
          f"asynchronous clear, {result['relays']} reset relays, {result['launched']} clears launched by a "
          f"register of their own clock, {result['allowed']} synchronizer entries allowed, "
          f"{len(result['failures'])} failing pairs in {len(groups)} lines")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
