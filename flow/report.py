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
CLOCKS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clocks.tsv")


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


def expected_clocks(path):
    expected = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        try:
            name, mhz, role, presence = fields
            mhz = float(mhz)
        except ValueError:
            fail(f"{path}:{number}: expected clock, MHz, role and presence: {line.strip()}")
        if presence == "reported":
            covered = None
        elif presence.startswith("absent: ") and presence[8:].strip():
            covered = presence[8:].strip()
        else:
            fail(f"{path}:{number}: presence must be 'reported' or 'absent: <check>', not {presence!r}")
        if name in expected:
            fail(f"{path}:{number}: {name} is listed twice")
        expected[name] = (mhz, role, covered)
    if not expected:
        fail(f"{path} lists no clock")
    return expected


def clock_net(name):
    # nextpnr reports a promoted clock under its global net, and an input pin's under its buffer output
    return re.sub(r"^(\$glbnet\$)|\$TRELLIS_IO_IN$", "", name)


def check_clocks(clocks, expected):
    # rows for the summary and the faults that fail the report whatever the seeds
    rows, faults = [], []
    reported = {clock_net(name): name for name in clocks}
    for net, name in sorted(reported.items()):
        if net not in expected:
            faults.append(f"clock {name} is not listed in {CLOCKS}")
    for net, (mhz, role, covered) in expected.items():
        if net in reported:
            constraint = clocks[reported[net]][1]
            if abs(constraint - mhz) > 0.01:
                faults.append(f"{net} ({role}) is constrained to {constraint:.2f} MHz, listed at {mhz:g} MHz")
            if covered:
                rows.append(f"{net:40s} has register paths now, though listed as covered by {covered}")
        elif covered:
            rows.append(f"{net:40s} absent as listed, no register path in nextpnr, covered by {covered}")
        else:
            faults.append(f"{net} ({role}, {mhz:g} MHz) is absent from the report")
    return rows, faults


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


# a netlist is ready for closure when the median of its seeds lies this far
# above the clock; the other clocks keep the margin that they have
READINESS = {"core_clk": 1.05, "dec_clk": 1.05}


def medians(achieved, expected):
    rows = []
    for net, values in sorted(achieved.items()):
        values = sorted(values)
        middle = len(values) // 2
        median = values[middle] if len(values) % 2 else (values[middle - 1] + values[middle]) / 2
        mhz, role, _ = expected[net]
        line = f"median {role:16s} {median:8.2f} MHz  target {mhz:7.2f} MHz"
        if net in READINESS:
            wanted = mhz * READINESS[net]
            line += f"  readiness {wanted:7.2f} MHz  {'ready' if median >= wanted else 'NOT READY'}"
        rows.append(line)
    return rows


def pnr(folder, seeds, committed, summary, table):
    rows = []
    meeting = []
    achieved = {}
    expected = expected_clocks(table)
    clock_faults = []
    for seed in seeds:
        clocks, hold_violations, used = parse_pnr(os.path.join(folder, f"seed{seed}"))
        notes, faults = check_clocks(clocks, expected)
        rows += [f"seed {seed}  {note}" for note in notes]
        rows += [f"seed {seed}  {fault}  MISSED" for fault in faults]
        clock_faults += [f"seed {seed}: {fault}" for fault in faults]
        misses = len(faults)
        for name, (frequency, constraint) in sorted(clocks.items()):
            status = "met" if frequency >= constraint else "MISSED"
            misses += status != "met"
            rows.append(f"seed {seed}  {name:40s} {frequency:8.2f} MHz  target {constraint:7.2f} MHz  {status}")
            if clock_net(name) in expected:
                achieved.setdefault(clock_net(name), []).append(frequency)
        rows.append(f"seed {seed}  hold violations {hold_violations}")
        misses += hold_violations > 0
        rows.append(f"seed {seed}  " + ", ".join(f"{cell} {count}" for cell, count in used.items()))
        rows.append(f"seed {seed}  {'every target met' if not misses else f'{misses} targets missed'}")
        if not misses:
            meeting.append(seed)
    rows += medians(achieved, expected)
    open(summary or os.path.join(folder, "summary.txt"), "w").write("\n".join(rows) + "\n")
    print("\n".join(rows))
    if clock_faults:
        fail(f"{folder}: {len(clock_faults)} clock faults, first {clock_faults[0]}")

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
    parser.add_argument("--summary", help="where the pnr summary goes, instead of the run folder")
    parser.add_argument("--clocks", default=CLOCKS, help="the expected clocks")
    arguments = parser.parse_args()
    if arguments.stage == "synth":
        synth(arguments.folder)
    else:
        if not arguments.seeds:
            fail("no seeds given")
        if arguments.committed is None:
            fail("no committed seed given")
        pnr(arguments.folder, arguments.seeds, arguments.committed, arguments.summary, arguments.clocks)


if __name__ == "__main__":
    main()
