import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]


@pytest.fixture(scope="module")
def simulation(tmp_path_factory):
    assert shutil.which("verilator"), "verilator is not installed"
    work = tmp_path_factory.mktemp("ram_dp")
    result = subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "--top-module", "ram_dp_collision",
                             "-Mdir", str(work), str(ROOT / "rtl/common/ram_dp.sv"),
                             str(ROOT / "tests/cases/flow/ram_dp_collision.sv")],
                            capture_output=True, text=True, timeout=600)
    assert result.returncode == 0, result.stderr
    return work / "Vram_dp_collision"


@pytest.mark.parametrize("collide", [False, True])
def test_collision_is_reported(simulation, collide):
    # a read of the word being written must stop the simulation where the
    # collision logic is left out
    result = subprocess.run([str(simulation), *(["+collide"] if collide else [])],
                            capture_output=True, text=True, timeout=60)
    output = result.stdout + result.stderr
    if collide:
        assert result.returncode != 0 and "read in the cycle in which it is written" in output, output
    else:
        assert result.returncode == 0 and "ram_dp_collision: done" in output, output



@pytest.fixture(scope="module")
def outreg_builds(tmp_path_factory):
    # REFERENCE_DELAY=1 compares against a read one cycle earlier
    assert shutil.which("verilator"), "verilator is not installed"
    builds = {}
    for delay in (2, 1):
        work = tmp_path_factory.mktemp(f"ram_dp_outreg_{delay}")
        result = subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal",
                                 "--top-module", "ram_dp_outreg_compare", f"-GREFERENCE_DELAY={delay}",
                                 "-Mdir", str(work), str(ROOT / "sim/ecp5/DP16KD.sv"),
                                 str(ROOT / "rtl/common/ram_dp_outreg.sv"),
                                 str(ROOT / "tests/cases/flow/ram_dp_outreg_compare.sv")],
                                capture_output=True, text=True, timeout=600)
        assert result.returncode == 0, result.stderr
        builds[delay] = work / "Vram_dp_outreg_compare"
    return builds


@pytest.mark.parametrize("delay", [2, 1], ids=["two_edges", "one_edge"])
def test_outreg_read_latency(outreg_builds, delay):
    # the DP16KD with its output register gives each word two edges after its
    # address, and a reference one edge earlier must see the difference
    result = subprocess.run([str(outreg_builds[delay])], capture_output=True, text=True, timeout=120)
    output = result.stdout + result.stderr
    if delay == 2:
        assert result.returncode == 0 and "ram_dp_outreg_compare: done" in output, output
    else:
        assert result.returncode != 0 and "output differs from the reference" in output, output


def test_outreg_collision_is_reported(outreg_builds):
    result = subprocess.run([str(outreg_builds[2]), "+collide"], capture_output=True, text=True, timeout=120)
    output = result.stdout + result.stderr
    assert result.returncode != 0 and "read in the cycle in which it is written" in output, output
