#!/usr/bin/env python3
import argparse
import collections
import json
import math
import re
import sys

# unit, cell name pattern; the first match wins
UNITS = [
    ("decoder0", r"u_core\.g_decoder\[0\]\."),
    ("decoder1", r"u_core\.g_decoder\[1\]\."),
    ("merger", r"u_core\.u_merger\."),
    ("slice", r"u_core\.g_slice\[\d\]\."),
    ("parser", r"u_core\.g_parser\[\d\]\."),
    ("core other", r"u_core\."),
    ("link", r"u_shell\.g_link\[\d\]\."),
    ("mac", r"u_shell\.(u_mac|u_stream_in)\."),
    ("regs", r"u_shell\.(u_regs|u_mdio)\."),
    ("hyperram", r"u_shell\.(u_hyperram|u_cmd_in|u_wdata_in)\."),
    ("timestamp", r"u_shell\.u_timestamp\."),
    ("shell other", r"u_shell\."),
    ("other", r""),
]
PATTERNS = [(unit, re.compile(pattern)) for unit, pattern in UNITS]

# Yosys names a flip-flop after the net that it drives, so an output register
# can carry the name of the unit that it feeds; the source file of the cell
# decides for the files that belong to one unit
SOURCES = {
    "merger.sv": "merger", "merger_reader.sv": "merger", "deinterleaver.sv": "slice",
    "slice_demap.sv": "slice", "bb_parser.sv": "parser", "c2rx_core.sv": "core other",
    "link_rx.sv": "link", "link_deframer.sv": "link", "eth_mac.sv": "mac", "eth_tx.sv": "mac",
    "eth_rx.sv": "mac", "eth_copy.sv": "mac", "eth_event_sync.sv": "mac", "spi_regs.sv": "regs",
    "spi_frame.sv": "regs", "reg_counters.sv": "regs", "mdio_master.sv": "regs",
    "hyperram_ctrl.sv": "hyperram", "timestamp.sv": "timestamp", "c2rx_shell.sv": "shell other",
    "clk_reset.sv": "shell other",
}
SETTINGS = ("CLKMUX", "CEMUX", "LSRMUX", "SRMODE", "REGSET")
REPEATED = {"slice": r"g_slice\[(\d)\]", "parser": r"g_parser\[(\d)\]", "link": r"g_link\[(\d)\]"}


def fail(message):
    sys.exit(f"reset_report: {message}")


def unit_of(name, cell):
    source = cell.get("attributes", {}).get("src", "").split("|")[0].split(":")[0]
    unit = SOURCES.get(source.rsplit("/", 1)[-1])
    return unit or next(unit for unit, pattern in PATTERNS if pattern.match(name))


def main():
    parser = argparse.ArgumentParser(description="flip-flops with a connected LSR, by unit and by reset net")
    parser.add_argument("netlist", help="synthesized Yosys JSON of the whole top level")
    parser.add_argument("--nets", type=int, default=12, help="reset nets listed, largest fan-out first")
    arguments = parser.parse_args()

    try:
        design = json.load(open(arguments.netlist))
    except (OSError, ValueError) as error:
        fail(f"cannot read {arguments.netlist}: {error}")
    tops = [module for module in design.get("modules", {}).values()
            if int(str(module.get("attributes", {}).get("top", "0")), 2)]
    if len(tops) != 1:
        fail(f"{arguments.netlist} has {len(tops)} top modules")
    module = tops[0]

    names = {}
    for name, net in module.get("netnames", {}).items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or name.count(".") < names[bit].count(".")):
                names[bit] = name

    flops = collections.Counter()
    reset = collections.Counter()
    asynchronous = collections.Counter()
    instances = collections.defaultdict(set)
    fanout = collections.Counter()
    net_units = collections.defaultdict(collections.Counter)
    control_sets = collections.Counter()
    for name, cell in module.get("cells", {}).items():
        if cell["type"] != "TRELLIS_FF":
            continue
        unit = unit_of(name, cell)
        flops[unit] += 1
        ports = cell["connections"]
        control_sets[(*(tuple(ports.get(port, ())) for port in ("CLK", "CE", "LSR")),
                      *(cell["parameters"].get(setting, "") for setting in SETTINGS))] += 1
        match = re.search(REPEATED.get(unit, "^$"), name)
        if unit in REPEATED and match:
            instances[unit].add(match.group(1))
        lsr = cell["connections"].get("LSR", ["0"])
        if len(lsr) != 1:
            fail(f"{name} has an LSR of {len(lsr)} bits")
        if not isinstance(lsr[0], int):
            continue
        reset[unit] += 1
        if cell["parameters"].get("SRMODE", "").strip() == "ASYNC":
            asynchronous[unit] += 1
        fanout[lsr[0]] += 1
        net_units[lsr[0]][unit] += 1
    if not flops:
        fail(f"no TRELLIS_FF in {arguments.netlist}; is it a mapped netlist?")

    print(f"{'unit':12s} {'count':>5s} {'FF':>7s} {'reset':>7s} {'async':>7s} {'sync':>7s}")
    for unit, _ in UNITS:
        if not flops[unit]:
            continue
        count = len(instances[unit]) or 1
        print(f"{unit:12s} {count:5d} {flops[unit]:7d} {reset[unit]:7d} {asynchronous[unit]:7d} "
              f"{reset[unit] - asynchronous[unit]:7d}")
    print(f"{'total':12s} {'':5s} {sum(flops.values()):7d} {sum(reset.values()):7d} "
          f"{sum(asynchronous.values()):7d} {sum(reset.values()) - sum(asynchronous.values()):7d}")
    # two flip-flops share a slice only with the same clock, enable, set or reset and modes
    slices = sum(math.ceil(count / 2) for count in control_sets.values())
    print(f"control sets {len(control_sets)}, slices for the flip-flops at two per slice {slices}")
    print(f"distinct reset nets {len(fanout)}")
    for net, count in fanout.most_common(arguments.nets):
        spread = ", ".join(f"{unit} {number}" for unit, number in net_units[net].most_common(4))
        print(f"  {count:6d}  {names.get(net, f'net {net}')}  ({spread})")


if __name__ == "__main__":
    main()
