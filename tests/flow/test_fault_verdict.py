import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow"))
from faults import make_copy, verdict  # noqa: E402


def result(code, stdout, stderr=""):
    return subprocess.CompletedProcess(args="check", returncode=code, stdout=stdout, stderr=stderr)


def test_failing_bench_catches():
    assert verdict(result(1, "FAIL  merger  132000 passed, 3 failed (30 s)\ntests: 0 passed, 1 failed\n")) == "caught"


def test_failing_pin_check_catches():
    assert verdict(result(1, "pins: rgmii_txd[1] on D20, plan says D19\n")) == "caught"


def test_passing_check_misses():
    assert verdict(result(0, "tests: 1 passed, 0 failed\n")) == "MISSED"


def test_crash_is_no_verdict():
    crash = 'Traceback (most recent call last):\n  File "tests/run.py", line 193\nSyntaxError: invalid syntax\n'
    assert verdict(result(1, "", crash)) == "no verdict".upper()


def test_missing_tool_is_no_verdict():
    assert verdict(result(1, "tests: verilator not found\ntests: 0 passed, 1 failed\n")) == "NO VERDICT"


def test_silent_failure_is_no_verdict():
    assert verdict(result(2, "")) == "NO VERDICT"


def test_time_out_is_no_verdict():
    timed_out = "FAIL  top_b  700 passed, 2 failed (2400 s)\ntests: 0 passed, 1 failed\n"
    assert verdict(result(None, timed_out, "faults: 'check' timed out after 2400 s\n")) == "NO VERDICT"


def test_copy_leaves_out_byte_code_caches(tmp_path, monkeypatch):
    tree = tmp_path / "tree"
    (tree / "tests" / "flow" / "__pycache__").mkdir(parents=True)
    (tree / "tests" / "flow" / "__pycache__" / "test_x.pyc").write_text("cache")
    (tree / "tests" / "flow" / "test_x.py").write_text("source")
    (tree / "build").mkdir()
    (tree / "build" / "result").write_text("result")
    monkeypatch.chdir(tree)
    copy = Path(make_copy(str(tmp_path / "work"), "control"))
    assert (copy / "tests" / "flow" / "test_x.py").read_text() == "source"
    assert not (copy / "tests" / "flow" / "__pycache__").exists()
    assert (copy / "build").is_dir() and not (copy / "build" / "result").exists()
