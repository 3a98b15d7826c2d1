import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
ADDER = ROOT / "rtl" / "core" / "ldpc_signed_add.sv"
BELOW = ROOT / "rtl" / "core" / "ldpc_below.sv"
BLACKBOX = ROOT / "flow" / "ecp5_blackbox.sv"


# the cells of the synthesis branch, with Yosys's own models of them, against
# the branch that the benches simulate, for every input
def equivalent(source, top, cell, count, tmp_path):
    if shutil.which("yosys") is None:
        pytest.fail("yosys not found")
    script = (f"read_slang {BLACKBOX} {source} --top {top}; rename {top} gate; "
              f"select -assert-count {count} gate/t:{cell}; "
              f"read_verilog +/ecp5/common_sim.vh +/ecp5/ccu2c_sim.vh; "
              f"hierarchy -top gate; flatten -wb gate; proc; opt_clean; "
              f"read_slang -U SYNTHESIS {source} --top {top}; rename {top} gold; proc; "
              f"miter -equiv -flatten -make_assert gold gate miter; "
              f"sat -verify -prove-asserts miter")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                            env={"TMPDIR": "/tmp", "PATH": "/usr/local/bin:/usr/bin:/bin"}, cwd=tmp_path)
    return result.returncode == 0, result.stdout + result.stderr


def mutated(source, tmp_path, old, new):
    wrong = tmp_path / source.name
    text = source.read_text()
    assert old in text
    wrong.write_text(text.replace(old, new, 1))
    return wrong


def test_carry_cells_match_the_adder(tmp_path):
    ok, log = equivalent(ADDER, "ldpc_signed_add", "CCU2C", 6, tmp_path)
    assert ok, log


def test_wrong_carry_cell_is_refused(tmp_path):
    # a generate half that ignores input B drops the carries of a load word
    wrong = mutated(ADDER, tmp_path, "(pair == 0 ? 16'h000a : 16'he11e)", "(pair == 0 ? 16'h000a : 16'he11a)")
    ok, _ = equivalent(wrong, "ldpc_signed_add", "CCU2C", 6, tmp_path)
    assert not ok


def test_lut_chain_matches_the_compare(tmp_path):
    ok, log = equivalent(BELOW, "ldpc_below", "LUT4", 4, tmp_path)
    assert ok, log


def test_wrong_lut_chain_is_refused(tmp_path):
    # a step that reads a greater bit of the value as below
    wrong = mutated(BELOW, tmp_path, "LUT4 #(.INIT(16'hb2b2)) u_bit2", "LUT4 #(.INIT(16'hb6b6)) u_bit2")
    ok, _ = equivalent(wrong, "ldpc_below", "LUT4", 4, tmp_path)
    assert not ok


def test_lut_pair_matches_the_multiplexer(tmp_path):
    select4 = ROOT / "rtl" / "core" / "ldpc_select4.sv"
    ok, log = equivalent(select4, "ldpc_select4", "LUT4", 2, tmp_path)
    assert ok, log


def test_wrong_lut_pair_is_refused(tmp_path):
    # a first LUT that passes select[1] on in place of select[0]
    select4 = ROOT / "rtl" / "core" / "ldpc_select4.sv"
    wrong = mutated(select4, tmp_path, "LUT4 #(.INIT(16'hba98)) u_low", "LUT4 #(.INIT(16'hfedc)) u_low")
    ok, _ = equivalent(wrong, "ldpc_select4", "LUT4", 2, tmp_path)
    assert not ok
