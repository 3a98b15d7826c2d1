#!/usr/bin/env python3
# writes the clock figures and cell use of a routed nextpnr report, without its
# paths, as a test case: tests/cases/flow/trim_report.py <report.json> <case.json>
import json
import sys

source, case = sys.argv[1:]
report = json.load(open(source))
trimmed = {
    "generated": "by tests/cases/flow/trim_report.py from a routed full-size nextpnr-ecp5 report, paths left out",
    "fmax": report["fmax"],
    "utilization": {cell: entry for cell, entry in report["utilization"].items() if entry["used"]},
}
with open(case, "w") as handle:
    json.dump(trimmed, handle, indent=1)
    handle.write("\n")
