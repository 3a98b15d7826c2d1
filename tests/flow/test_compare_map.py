import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "flow" / "compare_cases.sv"
MAP = ROOT / "flow" / "compare_map.v"


# the proof runs on a copy, so the map is applied again to count what is
# left: the three compares wider than 8 bits
def equivalent(map_file, tmp_path):
    if shutil.which("yosys") is None:
        pytest.fail("yosys not found")
    script = (f"read_slang {CASES} --top compare_cases; proc; opt; "
              f"equiv_opt -assert techmap -map {map_file}; techmap -map {map_file}; "
              f"select -assert-count 3 t:$lt t:$le t:$gt t:$ge")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                            env={"TMPDIR": "/tmp", "PATH": "/usr/local/bin:/usr/bin:/bin"}, cwd=tmp_path)
    return result.returncode == 0, result.stdout + result.stderr


def test_map_is_equivalent(tmp_path):
    ok, log = equivalent(MAP, tmp_path)
    assert ok, log


def test_wrong_map_is_refused(tmp_path):
    # a map that drops the equality term of <= and >= must fail the proof
    wrong = tmp_path / "wrong_map.v"
    text = MAP.read_text()
    assert 'localparam EQUAL = _TECHMAP_CELLTYPE_ == "$le" || _TECHMAP_CELLTYPE_ == "$ge";' in text
    wrong.write_text(text.replace('localparam EQUAL = _TECHMAP_CELLTYPE_ == "$le" || _TECHMAP_CELLTYPE_ == "$ge";',
                                  "localparam EQUAL = 0;"))
    ok, _ = equivalent(wrong, tmp_path)
    assert not ok
