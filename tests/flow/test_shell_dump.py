import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "flow"
sys.path.insert(0, str(ROOT / "flow"))

from shell_place_dump import ShellError, check_locked, read_placement, write_placement  # noqa: E402


# stand-ins for the objects of the nextpnr-ecp5 python bindings

class Item:
    def __init__(self, first, second):
        self.first = first
        self.second = second


class Port:
    def __init__(self, net):
        self.net = net


class Driver:
    def __init__(self, cell, port):
        self.cell = cell
        self.port = port


class Net:
    def __init__(self, name, cell, port):
        self.name = name
        self.driver = Driver(cell, port)


class Cell:
    def __init__(self, name, kind, bel, **params):
        self.name = name
        self.type = kind
        self.bel = bel
        self.params = params
        self.ports = []

    def output(self, port):
        net = Net(f"{self.name}.{port}", self, port)
        self.ports.append(Item(port, Port(net)))
        return net

    def input(self, port, net):
        self.ports.append(Item(port, Port(net)))


class Cells(dict):
    def __iter__(self):
        return iter(self.items())


class Context:
    top_module = "small_top"

    def __init__(self, *cells):
        self.cells = Cells((cell.name, cell) for cell in cells)

    def getChipName(self):
        return "LFE5U-85F"

    def getBoundBelCell(self, bel):
        return next((cell for cell in self.cells.values() if cell.bel == bel), None)


def design(constant_to_shell):
    # one constant driver, paired by the packer with the shell's or the core's
    # flip-flop, and the other flip-flop fed through M
    vcc = Cell("$PACKER_VCC", "TRELLIS_COMB", "X38/Y12/SLICEA.K0" if constant_to_shell else "X90/Y40/SLICEA.K0",
               MODE="LOGIC")
    gnd = Cell("$PACKER_GND", "TRELLIS_COMB", "X69/Y92/SLICEA.K0", MODE="LOGIC")
    one = vcc.output("F")
    gnd.output("F")
    shell_ff = Cell("u_shell.u_sync.stages_TRELLIS_FF_Q", "TRELLIS_FF", "X38/Y12/SLICEA.FF0")
    core_ff = Cell("u_core.u_sync.stages_TRELLIS_FF_Q", "TRELLIS_FF", "X90/Y40/SLICEA.FF0")
    shell_ff.input("DI" if constant_to_shell else "M", one)
    core_ff.input("M" if constant_to_shell else "DI", one)
    shell_lut = Cell("u_shell.u_regs.value_LUT4_Z", "TRELLIS_COMB", "X40/Y12/SLICEB.K1", MODE="LOGIC")
    shell_lut.output("F")
    return Context(vcc, gnd, shell_ff, core_ff, shell_lut)


def compare(reference, other):
    return subprocess.run([sys.executable, str(ROOT / "flow" / "compare_shell.py"), str(reference), str(other)],
                          capture_output=True, text=True, timeout=60)


def test_constant_driver_is_not_a_shell_cell(tmp_path):
    dumps = []
    for constant_to_shell in (True, False):
        path = tmp_path / f"dump_{constant_to_shell}.txt"
        write_placement(design(constant_to_shell), path)
        dumps.append(path)
        placement = read_placement(path)
        assert sorted(placement) == ["u_shell.u_regs.value_LUT4_Z", "u_shell.u_sync.stages_TRELLIS_FF_Q"]
        assert "$PACKER" not in path.read_text()
    result = compare(*dumps)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "2 shell cells placed alike" in result.stdout


def test_shell_cell_beside_constant_driver_still_compared(tmp_path):
    reference = tmp_path / "reference.txt"
    write_placement(design(True), reference)
    moved_design = design(True)
    moved_design.cells["u_shell.u_sync.stages_TRELLIS_FF_Q"].bel = "X38/Y13/SLICEA.FF0"
    moved = tmp_path / "moved.txt"
    write_placement(moved_design, moved)
    result = compare(reference, moved)
    assert result.returncode == 1
    assert "u_shell.u_sync.stages_TRELLIS_FF_Q\tX38/Y12/SLICEA.FF0\tX38/Y13/SLICEA.FF0" in result.stdout


def test_locked_cell_moved_by_placer_fails(tmp_path):
    reference = tmp_path / "reference.txt"
    write_placement(design(False), reference)
    placed = tmp_path / "placed.txt"
    write_placement(design(False), placed)
    check_locked(design(False), placed, reference)

    moved_design = design(False)
    moved_design.cells["u_shell.u_sync.stages_TRELLIS_FF_Q"].bel = "X41/Y12/SLICEC.FF1"
    write_placement(moved_design, placed)
    with pytest.raises(ShellError, match="moved 1 of 2 locked shell cells:\n  u_shell.u_sync.stages_TRELLIS_FF_Q: "
                                         "X38/Y12/SLICEA.FF0 in .*, X41/Y12/SLICEC.FF1 here"):
        check_locked(moved_design, placed, reference)


def test_core_cell_in_shell_cluster_still_refused(tmp_path):
    mixed = design(True)
    lut = Cell("u_core.next_LUT4_Z", "TRELLIS_COMB", "X50/Y12/SLICEA.K0", MODE="LOGIC")
    flop = Cell("u_shell.from_core_q_TRELLIS_FF_Q", "TRELLIS_FF", "X50/Y12/SLICEA.FF0")
    flop.input("DI", lut.output("F"))
    mixed.cells[lut.name] = lut
    mixed.cells[flop.name] = flop
    with pytest.raises(ShellError, match="outside the shell joins u_shell.from_core_q_TRELLIS_FF_Q"):
        write_placement(mixed, tmp_path / "mixed.txt")


def test_older_dump_with_constant_driver(tmp_path):
    # dumps written before the constant drivers were left out, as in run 30 and run 4
    lines = (CASES / "shell_a.txt").read_text().splitlines()
    with_constant = tmp_path / "with_constant.txt"
    with_constant.write_text("\n".join(lines[:2] + ["$PACKER_VCC\tX38/Y12/SLICEA.K0"] + lines[2:]) + "\n")
    result = compare(with_constant, CASES / "shell_b_locked.txt")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "constant drivers ignored: $PACKER_VCC" in result.stdout


# lock on the small design with a shell flip-flop fed by the constant driver

DEVICE = ["--85k", "--package", "CABGA554", "--speed", "8"]


def run(command, cwd, environment=None):
    return subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=600,
                          env={**os.environ, "TMPDIR": "/tmp", **(environment or {})})


def place(work, variant, name, lock=None):
    dump = work / f"{name}.txt"
    command = [*DEVICE, "--json", str(work / f"top{variant}.json"), "--lpf", str(CASES / "shell_small.lpf"),
               "--placer", "static", "--seed", "1"]
    environment = {"SHELL_DUMP": str(dump)}
    if lock is not None:
        command += ["--pre-place", str(ROOT / "flow" / "shell_lock.py")]
        environment["SHELL_LOCK"] = str(lock)
    command += ["--post-route", str(ROOT / "flow" / "shell_place_dump.py")]
    return run(["nextpnr-ecp5", *command], work, environment), dump


@pytest.fixture(scope="module")
def constant_design(tmp_path_factory):
    for tool in ("yosys", "nextpnr-ecp5"):
        assert shutil.which(tool), f"{tool} is not installed"
    work = tmp_path_factory.mktemp("shell_constant")

    # the first reset stage takes a constant 1, which the packer pairs with the constant driver
    text = (CASES / "shell_small_shell.sv").read_text()
    line = "else reset_pipe <= {reset_pipe[0], locked};"
    assert text.count(line) == 1
    (work / "shell.sv").write_text(text.replace(line, "else reset_pipe <= {reset_pipe[0], 1'b1};"))

    blackbox = ROOT / "flow" / "ecp5_blackbox.sv"
    script = [f"read_verilog -lib +/ecp5/cells_bb.v; read_slang {blackbox} shell.sv --top small_shell; "
              "synth_ecp5 -nowidelut -noflatten -top small_shell; flatten; select small_shell; "
              "write_json -selected shell.json"]
    for variant in (0, 1):
        script.append(f"read_verilog -lib +/ecp5/cells_bb.v; "
                      f"read_slang {CASES / 'shell_constant_core.sv'} -G VARIANT={variant} --top small_core; "
                      f"synth_ecp5 -nowidelut -noflatten -top small_core; flatten; select small_core; "
                      f"write_json -selected core{variant}.json")
        script.append(f"read_verilog -lib +/ecp5/cells_sim.v +/ecp5/cells_bb.v; "
                      f"read_json shell.json; read_json core{variant}.json; "
                      f"read_slang {CASES / 'shell_small_top.sv'} --top small_top; hierarchy -top small_top; "
                      f"flatten; opt_clean; select small_top; write_json -selected top{variant}.json")
    for step in script:
        result = run(["yosys", "-q", "-p", step], work)
        assert result.returncode == 0, result.stderr
    result, reference = place(work, 0, "a")
    assert result.returncode == 0, result.stderr[-3000:]
    return work, reference


def test_lock_places_constant_driver_beside_shell_flip_flop(constant_design):
    work, reference = constant_design
    assert "u_shell.reset_pipe_TRELLIS_FF_Q\t" in reference.read_text()
    assert "$PACKER" not in reference.read_text()
    result, dump = place(work, 1, "b_locked", lock=reference)
    assert result.returncode == 0, result.stderr[-3000:]
    assert "1 constant drivers beside them and 0 apart, 0 flip-flops moved" in result.stdout
    check = compare(reference, dump)
    assert check.returncode == 0, check.stdout


def test_lock_holds_shell_flip_flop_when_its_lut_is_taken(constant_design, tmp_path):
    # as in variant B locked to run 42: the reference put another shell LUT
    # beside the flip-flop that the packer pairs with the constant driver here
    work, reference = constant_design
    lines = reference.read_text().splitlines()
    flop = next(line.split("\t")[1] for line in lines if line.startswith("u_shell.reset_pipe_TRELLIS_FF_Q\t"))
    beside = flop.replace(".FF", ".K")
    assert not any(line.endswith("\t" + beside) for line in lines)
    index = next(number for number, line in enumerate(lines) if line.startswith("u_shell.dq_phase_") and ".K" in line)
    lines[index] = lines[index].split("\t")[0] + "\t" + beside
    taken = tmp_path / "taken.txt"
    taken.write_text("\n".join(lines) + "\n")

    result, dump = place(work, 1, "b_taken", lock=taken)
    assert result.returncode == 0, result.stderr[-3000:]
    check = compare(taken, dump)
    assert check.returncode == 0, check.stdout
    assert "0 constant drivers beside them and 1 apart, 2 flip-flops moved" in result.stdout


def test_lock_refuses_constant_driver_without_empty_slice(constant_design, tmp_path):
    work, reference = constant_design
    lines = reference.read_text().splitlines()
    flop = next(line.split("\t")[1] for line in lines if line.startswith("u_shell.reset_pipe_TRELLIS_FF_Q\t"))
    index = next(number for number, line in enumerate(lines) if line.startswith("u_shell.dq_phase_") and ".K" in line)
    neighbour = lines[index].split("\t")[0]
    lines[index] = neighbour + "\t" + flop.replace(".FF", ".K")

    # every other slice near the flip-flop holds a cell of the dump
    x, y = (int(part[1:]) for part in flop.split("/")[:2])
    used = {line.split("\t")[1].rsplit(".", 1)[0] for line in lines if not line.startswith("#")}
    for column in range(x - 12, x + 13):
        for row in range(y - 12, y + 13):
            for letter in "ABCD":
                if f"X{column}/Y{row}/SLICE{letter}" not in used:
                    lines.append(f"u_shell.filler_{column}_{row}_{letter}\tX{column}/Y{row}/SLICE{letter}.K0")
    full = tmp_path / "full.txt"
    full.write_text("\n".join(lines) + "\n")

    result, _ = place(work, 1, "b_full", lock=full)
    assert result.returncode != 0
    assert (f"$PACKER_VCC is paired with u_shell.reset_pipe_TRELLIS_FF_Q, the dump puts {neighbour} beside it, "
            "and no empty slice near it is left for $PACKER_VCC") in result.stderr


class SliceContext:
    def __init__(self, busy=()):
        self.busy = set(busy)

    def checkBelAvail(self, bel):
        return bel not in self.busy


def test_free_lut_takes_nearest_empty_slice():
    sys.path.insert(0, str(ROOT / "flow"))
    from shell_lock import free_lut

    bels = {f"X{x}/Y{y}/SLICE{letter}.{kind}{index}" for x in range(40, 50) for y in range(10, 20)
            for letter in "ABCD" for kind in ("K", "FF") for index in (0, 1)}
    near = "X44/Y16/SLICED.K1"
    reserved = {f"X44/Y16/SLICE{letter}.K0" for letter in "ABCD"}
    assert free_lut(SliceContext(), near, reserved, bels) == "X44/Y15/SLICEA.K0"
    busy = SliceContext({"X44/Y15/SLICEA.FF1"})
    assert free_lut(busy, near, reserved, bels) == "X44/Y15/SLICEB.K0"
    assert free_lut(SliceContext(), near, set(bels), bels) is None
