import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow"))
from faults import verdict  # noqa: E402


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
