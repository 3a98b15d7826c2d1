#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

SYNTH_CELLS = ["LUT4", "TRELLIS_FF", "CCU2C", "DP16KD", "MULT18X18D", "TRELLIS_DPR16X4",
               "EHXPLLL", "IDDRX1F", "ODDRX1F", "DELAYG"]
PNR_CELLS = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D",
             "EHXPLLL", "DCCA", "IOLOGIC", "SIOLOGIC", "TRELLIS_IO"]


def fail(message):
    sys.exit(f"report: {message}")


def synth(folder):
    path = os.path.join(folder, "stat.txt")
    if not os.path.exists(path):
        fail(f"{path} missing")
    text = open(path).read()
    counts = {}
    for cell in SYNTH_CELLS:
        match = re.search(rf"^\s+(\d+)\s+(?:\S+\s+)?{cell}\s*$", text, re.MULTILINE) or \
                re.search(rf"^\s+{cell}\s+(\d+)\s*$", text, re.MULTILINE)
        counts[cell] = int(match.group(1)) if match else 0
    if counts["LUT4"] == 0 or counts["TRELLIS_FF"] == 0:
        fail(f"{path} has no LUT4 or TRELLIS_FF count; the stat format was not understood")
    lines = [f"{cell:16s} {counts[cell]}" for cell in SYNTH_CELLS]
    open(os.path.join(folder, "summary.txt"), "w").write("\n".join(lines) + "\n")
    print(f"synth {folder}: " + ", ".join(f"{cell} {counts[cell]}" for cell in SYNTH_CELLS if counts[cell]))


def parse_pnr(folder):
    report_path = os.path.join(folder, "report.json")
    log_path = os.path.join(folder, "pnr.log")
    for path in (report_path, log_path):
        if not os.path.exists(path):
            fail(f"{path} missing")
    report = json.load(open(report_path))
    log = open(log_path).read()
    if "fmax" not in report or "utilization" not in report:
        fail(f"{report_path} lacks fmax or utilization")
    clocks = {}
    for name, entry in report["fmax"].items():
        clocks[name] = (entry["achieved"], entry["constraint"])
    if not clocks:
        fail(f"{report_path} reports no clock")
    hold = re.findall(r"(\d+) Hold/min time violations", log)
    hold_errors = len(re.findall(r"Hold/min time violation for clock", log))
    if not re.search(r"Program finished normally", log):
        fail(f"{log_path}: nextpnr did not finish normally")
    used = {cell: report["utilization"].get(cell, {}).get("used", 0) for cell in PNR_CELLS}
    return clocks, (int(hold[0]) if hold else hold_errors), used


def pnr(folder, seeds, committed):
    rows = []
    meeting = []
    for seed in seeds:
        clocks, hold_violations, used = parse_pnr(os.path.join(folder, f"seed{seed}"))
        misses = 0
        for name, (achieved, constraint) in sorted(clocks.items()):
            status = "met" if achieved >= constraint else "MISSED"
            misses += status != "met"
            rows.append(f"seed {seed}  {name:40s} {achieved:8.2f} MHz  target {constraint:7.2f} MHz  {status}")
        rows.append(f"seed {seed}  hold violations {hold_violations}")
        misses += hold_violations > 0
        rows.append(f"seed {seed}  " + ", ".join(f"{cell} {count}" for cell, count in used.items()))
        rows.append(f"seed {seed}  {'every target met' if not misses else f'{misses} targets missed'}")
        if not misses:
            meeting.append(seed)
    open(os.path.join(folder, "summary.txt"), "w").write("\n".join(rows) + "\n")
    print("\n".join(rows))

    # the committed seed and at least one other must meet every target
    others = [seed for seed in meeting if seed != committed]
    if committed not in seeds:
        fail(f"committed seed {committed} is not among the seeds run in {folder}")
    if committed not in meeting:
        fail(f"committed seed {committed} misses its targets in {folder}")
    if not others:
        fail(f"no seed besides the committed seed {committed} meets every target in {folder}")
    print(f"report: {folder} meets every target on seeds {', '.join(meeting)} of {len(seeds)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", choices=["synth", "pnr"])
    parser.add_argument("folder")
    parser.add_argument("--seeds", nargs="*", default=[])
    parser.add_argument("--committed", help="the committed seed, which must meet with at least one other")
    arguments = parser.parse_args()
    if arguments.stage == "synth":
        synth(arguments.folder)
    else:
        if not arguments.seeds:
            fail("no seeds given")
        if arguments.committed is None:
            fail("no committed seed given")
        pnr(arguments.folder, arguments.seeds, arguments.committed)


if __name__ == "__main__":
    main()
