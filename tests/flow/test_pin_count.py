import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "pin_count.py"


def run(netlist):
    return subprocess.run([sys.executable, str(SCRIPT), str(netlist)], capture_output=True, text=True, timeout=120)


def test_counts_the_small_unit(tmp_path):
    assert shutil.which("yosys"), "yosys is not installed"
    netlist = tmp_path / "small.json"
    result = subprocess.run(["yosys", "-q", "-p", f"read_slang {ROOT / 'tests/cases/flow/ooc_small.sv'} --top ooc_small; "
                             f"synth_ecp5 -nowidelut -top ooc_small; write_json {netlist}"],
                            capture_output=True, text=True, timeout=300, env={**os.environ, "TMPDIR": "/tmp"})
    assert result.returncode == 0, result.stderr
    result = run(netlist)
    assert result.returncode == 0, result.stderr
    total = [line for line in result.stdout.splitlines() if line.startswith("total")]
    assert len(total) == 1 and int(total[0].split()[1]) > 0, result.stdout


def test_netlist_without_cells_fails(tmp_path):
    netlist = tmp_path / "empty.json"
    netlist.write_text(json.dumps({"modules": {"empty": {"attributes": {"top": 1}, "cells": {}, "netnames": {}}}}))
    result = run(netlist)
    assert result.returncode != 0 and "no cell counted" in result.stderr
