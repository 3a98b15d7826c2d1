#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import json
import os
import re
import subprocess
import sys

# unit, clocks with their out-of-context targets in MHz (a third above the clock)
UNITS = {
    "ldpc_decoder": {"clk": 120},
    "deinterleaver": {"clk": 133},
    "slice_demap": {"clk": 133, "dec_clk": 120},
    "bb_parser": {"clk": 133, "dec_clk": 120},
    "merger": {"clk": 133},
    "link_rx": {"pad_clk": 133, "clk": 133},
    "timestamp": {"ts_clk": 36, "clk": 133},
    "spi_regs": {"clk": 133},
    "hyperram_ctrl": {"hram_clk": 133, "hram_clk90": 133, "clk": 133},
    "eth_mac": {"eth_clk": 167, "eth_clk90": 167, "eth_rx_clk": 167, "clk": 133},
}


IO_UNITS = {"link_rx", "hyperram_ctrl", "eth_mac"}


def sources(unit):
    files = ["rtl/c2rx_pkg.sv"]
    files.append("flow/ooc_standins.sv" if unit in IO_UNITS else "flow/ecp5_blackbox.sv")
    for pattern in ["rtl/gen/*.sv", "rtl/common/*.sv", "rtl/shell/*.sv", "rtl/core/*.sv"]:
        files += sorted(glob.glob(pattern))
    return [path for path in files if not path.endswith(("c2rx_shell.sv", "c2rx_core.sv"))]


def run_unit(unit, clocks, work):
    folder = os.path.join(work, unit)
    os.makedirs(folder, exist_ok=True)
    netlist = os.path.join(folder, f"{unit}.json")
    library = "" if unit in IO_UNITS else "read_verilog -lib +/ecp5/cells_bb.v; "
    # pads do not exist out of context, so tri-state drivers become logic
    tristate = f"hierarchy -top {unit}; proc; tribuf -formal; " if unit in IO_UNITS else ""
    # and registers meant for the I/O logic stay in the fabric
    unpack = "setattr -unset syn_useioff; " if unit in IO_UNITS else ""
    script = (f"{library}read_slang {' '.join(sources(unit))} --top {unit}; {tristate}"
              f"synth_ecp5 -nowidelut -top {unit} -run begin:coarse; proc; techmap -map flow/compare_map.v; "
              f"synth_ecp5 -nowidelut -top {unit} -run coarse:; {unpack}write_json {netlist}")
    environment = dict(os.environ, TMPDIR="/tmp")
    synthesis = subprocess.run(["yosys", "-q", "-l", os.path.join(folder, "synth.log"), "-p", script],
                               capture_output=True, text=True, env=environment)
    if synthesis.returncode != 0:
        return unit, None, "synthesis failed"
    constraints = os.path.join(folder, "clocks.py")
    with open(constraints, "w") as handle:
        for clock, mhz in clocks.items():
            handle.write(f'ctx.addClock("{clock}", {mhz})\n')
    report = os.path.join(folder, "report.json")
    placement = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8",
                                "--out-of-context", "--placer", "static", "--json", netlist,
                                "--pre-pack", constraints, "--report", report,
                                "--log", os.path.join(folder, "pnr.log")],
                               capture_output=True, text=True)
    if placement.returncode != 0 or not os.path.exists(report):
        return unit, None, "place and route failed"
    data = json.load(open(report))
    return unit, data, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/ooc")
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--jobs", type=int, default=6)
    arguments = parser.parse_args()
    units = {name: clocks for name, clocks in UNITS.items() if not arguments.only or name in arguments.only}
    failures = 0
    rows = []
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        futures = [pool.submit(run_unit, name, clocks, arguments.work) for name, clocks in units.items()]
        for future in concurrent.futures.as_completed(futures):
            unit, data, error = future.result()
            if error:
                rows.append(f"{unit:14s} ERROR {error}")
                failures += 1
                continue
            used = {cell: data["utilization"].get(cell, {}).get("used", 0)
                    for cell in ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D"]}
            if not data["fmax"]:
                rows.append(f"{unit:14s} ERROR no clock in the report")
                failures += 1
                continue
            for clock, entry in sorted(data["fmax"].items()):
                status = "met" if entry["achieved"] >= entry["constraint"] else "MISSED"
                failures += status != "met"
                rows.append(f"{unit:14s} {clock:30s} {entry['achieved']:7.1f} MHz target {entry['constraint']:6.1f} {status}")
            rows.append(f"{unit:14s} " + ", ".join(f"{cell} {count}" for cell, count in used.items()))
    summary = "\n".join(sorted(rows))
    open(os.path.join(arguments.work, "summary.txt"), "w").write(summary + "\n")
    print(summary)
    print(f"ooc: {len(units) - min(failures, len(units))} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
