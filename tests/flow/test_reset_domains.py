import json
import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases", "flow")
GOOD = os.path.join(CASES, "reset_domains.json")
BAD = os.path.join(CASES, "reset_domains_bad.json")
TABLE = os.path.join(CASES, "reset_domains.tsv")


def check(netlist, table=TABLE):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "check_reset_domains.py"), netlist,
                             "--table", table], cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def with_rows(tmp_path, *rows):
    path = tmp_path / "table.tsv"
    path.write_text(open(TABLE).read() + "".join("\t".join(row) + "\n" for row in rows))
    return str(path)


def edited_netlist(tmp_path, change):
    design = json.load(open(GOOD))
    change(design["modules"]["top"])
    path = tmp_path / "netlist.json"
    path.write_text(json.dumps(design))
    return str(path)


def test_synchronized_crossing_passes():
    # the capture pair is cleared by clk_b's reset, the first synchronizer
    # stages take it on D and on an enable, and the side clear is launched by
    # a clk_a register
    code, output = check(GOOD)
    assert code == 0, output
    assert "1 clears launched by a register of their own clock, 2 synchronizer entries allowed" in output


@pytest.mark.parametrize("source, sink, levels, leaf", [
    # data through a LUT, an enable, and a LUT RAM read address
    ("u_raw.value", "u_raw.total", 1, r"cell u_pll\.LOCK \(EHXPLLL\) through rst_b_n_TRELLIS_FF_Q"),
    ("u_raw.value", "u_enable.held", 0, r"cell u_pll\.LOCK \(EHXPLLL\)"),
    ("u_raw.value", "u_ram.q", 1, r"cell u_pll\.LOCK \(EHXPLLL\)"),
    # a register of the same clock that acts through a reset_sync's clear
    ("u_soft.value", "u_soft.total", 0, r"register u_regs\.soft_TRELLIS_FF_Q \(regs\.sv:30\.3\) of clk_a"),
    ("u_aux.value", "u_aux.total", 1, r"port aux_reset_n"),
    # a LUT ahead of the synchronizer, and a register of another file under the allowed instance
    ("u_xrst.captured_n", "u_lut_sync.meta", 1, r"cell u_pll\.LOCK"),
    ("u_xrst.captured_n", "u_xrst.u_sync.other", 0, r"cell u_pll\.LOCK"),
])
def test_crossing_into_another_reset_domain_fails(source, sink, levels, leaf):
    code, output = check(BAD)
    assert code == 1
    lut = "LUT" if levels == 1 else "LUTs"
    pattern = (rf"^FAIL {re.escape(source)}_TRELLIS_FF_Q .* -> {re.escape(sink)}_TRELLIS_FF_Q \(\S+\) cleared by "
               rf"rst_a_n \(reset_sync\.sv:9\.3\), clk_a, through {levels} {lut}: the source's clear has {leaf}")
    assert re.search(pattern, output, re.M), output
    assert "7 failing pairs" in output


def test_allowed_entry_still_needs_its_file_and_no_logic(tmp_path):
    code, output = check(BAD, with_rows(tmp_path, ("reset_entry", "u_lut_sync", "sync_bits.sv")))
    assert code == 1
    assert re.search(r"-> u_lut_sync\.meta_TRELLIS_FF_Q .* through 1 LUT:", output)
    assert re.search(r"^FAIL \S+table\.tsv:\d+: reset_entry u_lut_sync sync_bits\.sv allows no register pair", output, re.M)


def test_unmatched_entry_fails(tmp_path):
    code, output = check(GOOD, with_rows(tmp_path, ("reset_entry", r"u_gone\.u_sync", "crossing_reset.sv")))
    assert code == 1
    assert "reset_entry u_gone\\.u_sync crossing_reset.sv allows no register pair in this netlist" in output


def test_project_table_reads():
    # none of the project's entries is in the test netlist
    code, output = check(GOOD, os.path.join(ROOT, "flow", "crossings.tsv"))
    assert code == 1
    assert re.search(r"^FAIL \S+crossings\.tsv:\d+: reset_entry ", output, re.M)
    assert "failing pairs" in output


def drop_direction(module):
    del module["cells"]["u_side.value_LUT4_Z"]["port_directions"]["B"]


def unknown_cell(module):
    module["cells"]["u_side.value_LUT4_Z"]["type"] = "LUT7"


def no_registers(module):
    module["cells"] = {name: cell for name, cell in module["cells"].items() if cell["type"] != "TRELLIS_FF"}


def no_clock(module):
    del module["cells"]["u_side.value_TRELLIS_FF_Q"]["connections"]["CLK"]


@pytest.mark.parametrize("change, message", [
    (drop_direction, "has no direction for port B"),
    (unknown_cell, "cell type LUT7 is not known to the check"),
    (no_registers, "no TRELLIS_FF cells"),
    (no_clock, "is malformed"),
])
def test_unreadable_netlist_fails(tmp_path, change, message):
    code, output = check(edited_netlist(tmp_path, change))
    assert code == 2
    assert message in output


def test_input_that_is_not_a_netlist_fails(tmp_path):
    text = tmp_path / "text.json"
    text.write_text("module top; endmodule\n")
    empty = tmp_path / "empty.json"
    empty.write_text('{"creator": "none"}\n')
    for path, message in ((text, "not a Yosys JSON netlist"), (empty, "no modules"),
                          (tmp_path / "missing.json", "No such file")):
        code, output = check(str(path))
        assert code == 2, output
        assert message in output


def test_malformed_entry_row_fails(tmp_path):
    code, output = check(GOOD, with_rows(tmp_path, ("reset_entry", "u_xrst")))
    assert code == 2
    assert "unknown record" in output
