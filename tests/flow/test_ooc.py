import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "flow"
sys.path.insert(0, str(ROOT / "flow"))

import ooc  # noqa: E402
from ooc_floorplan import read_boxes  # noqa: E402

PREFIX = "u_core.g_slice[0].u_deinterleaver."


@pytest.fixture(scope="module")
def small_unit(tmp_path_factory):
    for tool in ("yosys", "nextpnr-ecp5"):
        assert shutil.which(tool), f"{tool} is not installed"
    work = tmp_path_factory.mktemp("ooc")
    netlist = work / "small.json"
    result = subprocess.run(["yosys", "-q", "-p", f"read_slang {CASES / 'ooc_small.sv'} --top ooc_small; "
                             f"synth_ecp5 -nowidelut -top ooc_small; write_json {netlist}"],
                            capture_output=True, text=True, timeout=300, env={**os.environ, "TMPDIR": "/tmp"})
    assert result.returncode == 0, result.stderr
    ooc.rename_cells(str(netlist), {"": PREFIX})
    hard = work / "hard_cells.txt"
    hard.write_text(f"# block RAMs of the small unit\n{PREFIX}memory.0.0\tDP16KD\n")
    clocks = work / "clocks.py"
    clocks.write_text('ctx.addClock("clk", 133.333)\n')
    return work, netlist, hard, clocks


def place(small_unit, box=None, hooks=("ooc_region.py", "ooc_check.py"), placer="heap"):
    work, netlist, hard, clocks = small_unit
    command = ["nextpnr-ecp5", *ooc.DEVICE, "--json", str(netlist), "--out-of-context", "--placer", placer,
               "--seed", "1", "--pre-pack", str(clocks), "--timing-allow-fail"]
    for step, hook in zip(("--pre-place", "--pre-route"), hooks):
        if hook:
            command += [step, str(ROOT / "flow" / hook)]
    environment = {**os.environ, "TMPDIR": "/tmp", "OOC_SCOPE": "slice0", "OOC_HARD_CELLS": str(hard)}
    if box:
        environment["OOC_BOX"] = box
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600, env=environment)


def slice0_box():
    row = read_boxes()[("slice0", "a")]
    return f"ooc region slice0 {row['x0']} {row['y0']} {row['x1']} {row['y1']}:"


def test_unit_inside_its_region(small_unit):
    result = place(small_unit)
    assert result.returncode == 0, result.stderr[-3000:]
    assert slice0_box() in result.stdout
    assert "1 block RAMs and multipliers locked" in result.stdout
    assert "cells inside their regions" in result.stdout


def test_region_narrower_than_a_carry_chain_fails(small_unit):
    # four tiles hold the cells but not the counter's chain of eight tiles, and
    # the region is refused before the heap placer can search without end
    result = place(small_unit, box="21,71,24,93")
    assert result.returncode != 0
    assert "region slice0 is 4 tiles wide for a carry chain of" in result.stderr
    assert "longest carry chain" in result.stdout


def test_region_without_room_fails(small_unit):
    result = place(small_unit, box="21,71,21,71")
    assert result.returncode != 0
    assert "region slice0 has 8 LUT and FF sites for 139 cells" in result.stderr


def test_region_short_of_flip_flop_tiles_fails(small_unit):
    # 17 tiles in one row, where the counter's flip-flops need 18 by clock and reset
    result = place(small_unit, box="21,71,37,71")
    assert result.returncode != 0
    assert "region slice0 has 17 tiles, and its flip-flops need 18 by clock and set or reset" in result.stderr


def test_cells_off_their_region_fail(small_unit):
    # without the region hook nothing keeps the cells or the block RAM in slice0
    result = place(small_unit, hooks=(None, "ooc_check.py"))
    assert result.returncode != 0
    assert "cells off their region or site" in result.stderr


def test_box_without_the_block_ram_site_fails(small_unit):
    # room enough for the cells, but the block RAM is locked far from the box
    result = place(small_unit, box="2,2,20,20")
    assert result.returncode != 0
    assert "region slice0 does not hold the site of 1 of its block RAMs and multipliers" in result.stderr


def test_count_mode_writes_counts_and_stops(small_unit, tmp_path):
    work, netlist, hard, clocks = small_unit
    counts = tmp_path / "count.json"
    command = ["nextpnr-ecp5", *ooc.DEVICE, "--json", str(netlist), "--out-of-context", "--placer", "heap",
               "--pre-pack", str(clocks), "--pre-place", str(ROOT / "flow" / "ooc_region.py")]
    environment = {**os.environ, "TMPDIR": "/tmp", "OOC_SCOPE": "slice0", "OOC_HARD_CELLS": str(hard),
                   "OOC_COUNT": str(counts)}
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600, env=environment)
    assert result.returncode != 0 and "placement not started" in result.stderr
    found = json.loads(counts.read_text())["slice0"]
    assert found["ff"] > 0 and found["carry"] >= 32 and len(found["hard"]) == 1
    assert found["ff_tiles"] >= -(-found["ff"] // 8)


def test_bad_box_fails(small_unit):
    result = place(small_unit, box="38,71,21,93")
    assert result.returncode != 0
    assert "is not x0,y0,x1,y1" in result.stderr


def test_unlisted_block_ram_fails(small_unit, tmp_path):
    work, netlist, _, clocks = small_unit
    other = tmp_path / "hard_cells.txt"
    other.write_text("u_core.g_slice[0].u_deinterleaver.g_bank[0].u_ram.memory.0.0\tDP16KD\n")
    result = place((work, netlist, other, clocks))
    assert result.returncode != 0
    assert "is not in the full design's list" in result.stderr


@pytest.mark.parametrize("regions", [True, False])
def test_place_with_and_without_regions(small_unit, tmp_path, regions):
    # --no-shell-regions leaves out both hooks, and the clock still gets its figure
    _, netlist, hard, _ = small_unit
    name, seed, result, error = ooc.place("small", str(netlist), str(tmp_path), 1, "slice0", str(hard),
                                          {"clk": 100.0}, regions=regions)
    assert error is None, error
    log = (tmp_path / "pnr.out").read_text()
    assert (slice0_box() in log) == regions
    assert ("cells inside their regions" in log) == regions
    rows, misses = ooc.verdicts(name, seed, result)
    assert [row[1] for row in rows] == ["clk"] and rows[0][3] is not None


# verdicts on nextpnr reports

def report(**fmax):
    return {"fmax": {name: {"achieved": mhz, "constraint": 0.0} for name, mhz in fmax.items()}}


def test_met_and_missed():
    targets = {"clk": [100.0, 133.333, True], "dec_clk": [90.0, 120.0, True]}
    rows, misses = ooc.verdicts("unit", 1, (report(clk=133.4, dec_clk=119.9), targets))
    assert misses == 1
    assert [row[5] for row in rows] == ["met", "MISSED"]


def test_clock_without_figure_fails():
    rows, misses = ooc.verdicts("unit", 1, (report(clk=150.0), {"clk": [100.0, 133.333, True],
                                                               "dec_clk": [90.0, 120.0, True]}))
    assert misses == 1 and rows[-1][-1] == "no figure"


def test_pll_input_needs_no_figure():
    rows, misses = ooc.verdicts("shell", 1, (report(clk=150.0), {"clk": [100.0, 133.333, True],
                                                                "osc_25m": [25.0, 33.333, False]}))
    assert misses == 0 and len(rows) == 1


def test_io_cell_clock_without_interior_path_passes():
    targets = {"clk": [100.0, 133.333, True], "spi_sck": [12.5, 16.667, True]}
    rows, misses = ooc.verdicts("shell", 1, (report(clk=150.0), targets, ["spi_sck"]))
    assert misses == 0
    assert any(row[1] == "spi_sck" and row[5] == "no interior path" for row in rows)


def test_io_cell_clock_with_interior_path_needs_its_figure():
    # nextpnr did not report spi_sck as path-free, so its missing figure is a miss
    targets = {"clk": [100.0, 133.333, True], "spi_sck": [12.5, 16.667, True]}
    rows, misses = ooc.verdicts("shell", 1, (report(clk=150.0), targets, []))
    assert misses == 1


def test_clock_without_target_fails():
    rows, misses = ooc.verdicts("unit", 1, (report(**{"clk": 150.0, "$glbnet$other": 300.0}),
                                            {"clk": [100.0, 133.333, True]}))
    assert misses == 1 and ("unit", "other", 1, 300.0, None, "no target") in [row[:6] for row in rows]


def test_empty_report_fails():
    rows, misses = ooc.verdicts("unit", 1, ({"fmax": {}}, {}))
    assert misses == 1


def test_targets():
    assert ooc.target(100.0) == 133.333
    assert ooc.target(90.0) == 120.0
    assert ooc.target(125.0) == 167.0
    assert ooc.target(27.0) == 36.0


def test_cut_off_io_report_fails(tmp_path):
    lines = (CASES / "shell.io_delays").read_text().splitlines()
    whole = tmp_path / "whole.txt"
    whole.write_text("\n".join(lines) + "\n")
    ooc.io_paths(str(whole))
    cut = tmp_path / "cut.txt"
    cut.write_text("\n".join(lines[:-2]) + "\n")
    with pytest.raises(SystemExit, match="cut off"):
        ooc.io_paths(str(cut))


# block RAM read paths of the shell-only build

def read_report(tmp_path, arrival):
    netlist = tmp_path / "shell.json"
    cells = {"u_shell.u_ram": {"type": "DP16KD", "parameters": {"REGMODE_B": "OUTREG"}},
             "u_shell.u_spare": {"type": "DP16KD", "parameters": {}},
             "u_shell.held_TRELLIS_FF_Q": {"type": "TRELLIS_FF", "parameters": {}}}
    netlist.write_text(json.dumps({"modules": {"top": {"attributes": {"top": 1}, "cells": cells}}}))
    timings = [{"driver": "u_shell.u_ram", "port": "DOB3", "event": "posedge $glbnet$eth_clk",
                "endpoints": [{"cell": "u_shell.held_TRELLIS_FF_Q", "port": "M", "delay": [arrival - 0.05, arrival]}]}]
    return {"detailed_net_timings": timings}, str(netlist), {"eth_clk": [125.0, 167.0, True]}


def test_block_ram_read_margin(tmp_path):
    report, netlist, targets = read_report(tmp_path, 2.0)
    worst = ooc.block_ram_reads(report, netlist, targets)
    arrival, clock, period, mode, sink, flop = worst[("u_shell.u_ram", "DOB")]
    assert (clock, mode, flop) == ("eth_clk", "OUTREG", True)
    assert abs(period - arrival - (1000.0 / 167.0 - 2.0)) < 1e-9
    assert worst[("u_shell.u_spare", "DO")] is None


def test_block_ram_read_needs_net_timings(tmp_path):
    report, netlist, targets = read_report(tmp_path, 2.0)
    with pytest.raises(SystemExit, match="no net timings"):
        ooc.block_ram_reads({"fmax": {}}, netlist, targets)
    with pytest.raises(SystemExit, match="no target"):
        ooc.block_ram_reads(report, netlist, {})


PORT = re.compile(r"^\s*(input|output)\s+(?:logic|link_msg_t)\s*(?:\[[^\]]*\]\s*)*(\w+)\s*[,)]?\s*$", re.MULTILINE)


def core_ports(text):
    header = text[text.index("module c2rx_core"):]
    header = header[:header.index(");")]
    return sorted(PORT.findall(header))


def test_standin_has_the_core_ports():
    real = core_ports((ROOT / "rtl" / "core" / "c2rx_core.sv").read_text())
    standin = core_ports((ROOT / "flow" / "ooc_standins.sv").read_text())
    assert len(real) >= 40
    assert standin == real


def test_standin_check_sees_a_missing_port():
    text = (ROOT / "flow" / "ooc_standins.sv").read_text()
    cut = text.replace("  output logic [21:0]           jitter_value\n", "").replace("jitter_value,\n", "")
    assert cut != text
    assert core_ports(cut) != core_ports((ROOT / "rtl" / "core" / "c2rx_core.sv").read_text())
