import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
ADDER = ROOT / "rtl" / "core" / "ldpc_signed_add.sv"
BLACKBOX = ROOT / "flow" / "ecp5_blackbox.sv"


# the carry cells of the synthesis branch, with Yosys's own CCU2C model, against
# the branch that the benches simulate, for every input
def equivalent(adder, tmp_path):
    if shutil.which("yosys") is None:
        pytest.fail("yosys not found")
    script = (f"read_slang {BLACKBOX} {adder} --top ldpc_signed_add; rename ldpc_signed_add gate; "
              f"select -assert-count 6 gate/t:CCU2C; read_verilog +/ecp5/common_sim.vh +/ecp5/ccu2c_sim.vh; "
              f"hierarchy -top gate; flatten -wb gate; proc; opt_clean; "
              f"read_slang -U SYNTHESIS {adder} --top ldpc_signed_add; rename ldpc_signed_add gold; proc; "
              f"miter -equiv -flatten -make_assert gold gate miter; "
              f"sat -verify -prove-asserts miter")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                            env={"TMPDIR": "/tmp", "PATH": "/usr/local/bin:/usr/bin:/bin"}, cwd=tmp_path)
    return result.returncode == 0, result.stdout + result.stderr


def test_carry_cells_match_the_adder(tmp_path):
    ok, log = equivalent(ADDER, tmp_path)
    assert ok, log


def test_wrong_carry_cell_is_refused(tmp_path):
    # a generate half that ignores input B drops the carries of a load word
    wrong = tmp_path / "ldpc_signed_add.sv"
    text = ADDER.read_text()
    assert text.count("16'he11e") == 2
    wrong.write_text(text.replace("(pair == 0 ? 16'h000a : 16'he11e)", "(pair == 0 ? 16'h000a : 16'he11a)"))
    ok, _ = equivalent(wrong, tmp_path)
    assert not ok
