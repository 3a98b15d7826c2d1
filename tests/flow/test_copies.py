import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "flow"
REGISTER = ROOT / "rtl" / "common" / "keep_register.sv"
CHECK = ROOT / "flow" / "check_copies.py"
KEEP = "(* keep, register_copy = NAME *)"


def synthesize(register, tmp_path):
    if shutil.which("yosys") is None:
        pytest.fail("yosys not found")
    netlist = tmp_path / "copies_small.json"
    script = (f"read_slang {register} {CASES / 'copies_small.sv'} --top copies_small; "
              f"synth_ecp5 -nowidelut -top copies_small -json {netlist}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                            env={"TMPDIR": "/tmp", "PATH": "/usr/local/bin:/usr/bin:/bin"}, cwd=tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    return netlist


def check(netlist, table=CASES / "copies_small.tsv"):
    result = subprocess.run([sys.executable, str(CHECK), str(netlist), "--table", str(table)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_kept_copies_pass(tmp_path):
    code, log = check(synthesize(REGISTER, tmp_path))
    assert code == 0, log
    assert "small_control           32 flip-flops" in log


def test_merged_copies_fail(tmp_path):
    # without keep, opt_merge folds the eight copies of each bit into one
    text = REGISTER.read_text()
    assert KEEP in text
    merged = tmp_path / "keep_register.sv"
    merged.write_text(text.replace(KEEP, "(* register_copy = NAME *)"))
    code, log = check(synthesize(merged, tmp_path))
    assert code != 0
    assert "TOO FEW" in log


def test_missing_group_fails(tmp_path):
    netlist = synthesize(REGISTER, tmp_path)
    table = tmp_path / "table.tsv"
    table.write_text("small_control\t32\nsmall_other\t1\n")
    code, log = check(netlist, table)
    assert code != 0
    assert "small_other" in log


def test_unparsed_table_fails(tmp_path):
    netlist = synthesize(REGISTER, tmp_path)
    table = tmp_path / "table.tsv"
    table.write_text("small_control 32\n")
    code, log = check(netlist, table)
    assert code != 0
    assert "expected a name pattern" in log


def test_unmapped_netlist_fails(tmp_path):
    netlist = tmp_path / "empty.json"
    netlist.write_text('{"modules": {"copies_small": {"attributes": {"top": "1"}, "cells": {}}}}')
    code, log = check(netlist)
    assert code != 0
    assert "no flip-flop" in log
