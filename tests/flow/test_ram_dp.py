import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]


@pytest.fixture(scope="module", params=[0, 1], ids=["direct", "output_register"])
def simulation(tmp_path_factory, request):
    assert shutil.which("verilator"), "verilator is not installed"
    work = tmp_path_factory.mktemp("ram_dp")
    result = subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "--top-module", "ram_dp_collision",
                             f"-GOUTPUT_REGISTER={request.param}",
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
