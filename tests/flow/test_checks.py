import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases", "flow")


def run(script, *arguments):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "flow", script), *arguments],
                            cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def crossings(dump, table=None, sdf=None):
    return run("check_crossings.py", dump, "--sdf", sdf or os.path.join(CASES, "xing.sdf"),
               "--table", table or os.path.join(CASES, "xing_crossings.tsv"))


def edited(tmp_path, source, name, change):
    text = open(source).read()
    path = tmp_path / name
    path.write_text(change(text))
    return str(path)


# clock crossings

def test_good_crossings_pass():
    code, output = crossings(os.path.join(CASES, "xing_good.crossings"))
    assert code == 0, output
    assert "bus    u_fifo.u_wgray.meta" in output


def test_unsynchronized_bus_is_rejected():
    code, output = crossings(os.path.join(CASES, "xing_bad.crossings"))
    assert code == 1
    assert re.search(r"g_bad\.u_raw\.value_b\S*\.M \(clk_b\): not in a listed crossing structure", output)
    assert re.search(r"g_bad\.u_lut\.meta\S*\.DI \(clk_b\): not in a listed crossing structure", output)


def test_logic_ahead_of_synchronizer_is_rejected(tmp_path):
    table = edited(tmp_path, os.path.join(CASES, "xing_crossings.tsv"), "table.tsv",
                   lambda text: text + "crossing\tg_bad\\.u_lut\tsync_bits\tclk_a\tclk_b\n")
    code, output = crossings(os.path.join(CASES, "xing_bad.crossings"), table=table)
    assert code == 1
    assert "logic or an enable ahead of the first synchronizer stage" in output


def test_bus_delay_over_one_period_fails(tmp_path):
    def slow(text):
        return re.sub(r"^(cross\t[^\n]*u_gray\.u_sync\.meta[^\t]*\t[^\t]*\t[^\t]*\t[^\t]*\t)[^\t]*\t[^\t]*",
                      r"\g<1>0.500\t40.000", text, count=1, flags=re.M)
    dump = edited(tmp_path, os.path.join(CASES, "xing_good.crossings"), "slow.crossings", slow)
    code, output = crossings(dump)
    assert code == 1
    assert re.search(r"u_gray\.u_sync\.meta\S*\.M \(clk_b\): \d+\.\d+ ns against 37\.037 ns", output)
    assert re.search(r"bus u_gray\.u_sync\.meta: skew \d+\.\d+ ns against 37\.037 ns", output)


def test_hold_violation_fails(tmp_path):
    def late_clock(text):
        return re.sub(r"^(hold\t[^\n]*\t)0\.000$", r"\g<1>2.000", text, count=1, flags=re.M)
    dump = edited(tmp_path, os.path.join(CASES, "xing_good.crossings"), "hold.crossings", late_clock)
    code, output = crossings(dump)
    assert code == 1
    assert re.search(r"FAIL hold \S+ \(posedge:\S+\): slack -\d+\.\d+ ns", output)


def test_unlisted_clock_fails(tmp_path):
    table = edited(tmp_path, os.path.join(CASES, "xing_crossings.tsv"), "table.tsv",
                   lambda text: text.replace("37.037", "40.000"))
    code, output = crossings(os.path.join(CASES, "xing_good.crossings"), table=table)
    assert code == 1
    assert "constrained to 27.000 MHz, the table has 40.000 ns" in output


@pytest.mark.parametrize("change, message", [
    (lambda text: text.rsplit("end\t", 1)[0], "no end record"),
    (lambda text: text.replace("\nhold\t", "\nhold\tbroken\t", 1), "unknown record"),
    (lambda text: text.replace("\ncross\t", "\ncross\tx\t", 1), "unknown record"),
    (lambda text: re.sub(r"\nend\t\d+", "\nend\t9", text), "does not match"),
])
def test_unreadable_dump_fails(tmp_path, change, message):
    dump = edited(tmp_path, os.path.join(CASES, "xing_good.crossings"), "broken.crossings", change)
    code, output = crossings(dump)
    assert code == 2
    assert message in output


def test_missing_sdf_fails(tmp_path):
    code, output = crossings(os.path.join(CASES, "xing_good.crossings"), sdf=str(tmp_path / "none.sdf"))
    assert code == 2


def test_sdf_without_flip_flops_fails(tmp_path):
    sdf = edited(tmp_path, os.path.join(CASES, "xing.sdf"), "partial.sdf",
                 lambda text: text.replace('"TRELLIS_FF"', '"OTHER"'))
    code, output = crossings(os.path.join(CASES, "xing_good.crossings"), sdf=sdf)
    assert code == 2


def test_project_table_reads():
    code, output = crossings(os.path.join(CASES, "xing_good.crossings"), table=os.path.join(ROOT, "flow", "crossings.tsv"))
    assert code == 1
    assert "clock rgmii_rxc$TRELLIS_IO_IN" not in output


# I/O budgets

def budget(dump, figures=None):
    return run("io_budget.py", dump, "--figures", figures or os.path.join(ROOT, "doc", "io_budgets.rst"))


def test_routed_shell_budgets():
    # the routed shell meets the HyperRAM read with its trained capture and the SPI budgets
    code, output = budget(os.path.join(CASES, "shell.io_delays"))
    assert code == 0, output
    assert re.search(r"^link 0 .* ok$", output, re.M)
    for port in [f"hr_dq\\[{bit}\\]" for bit in range(8)] + ["hr_rwds"]:
        assert re.search(rf"^hyperram read +{port} margin for x .* ok$", output, re.M), port
    assert re.search(r"^hyperram read +drift per tracking round .* ok$", output, re.M)
    assert re.search(r"^hyperram write +hr_ck edge after hr_dq\[0\] .* ok$", output, re.M)
    spi = [line for line in output.splitlines() if line.startswith("spi ")]
    assert len(spi) == 8 and all(line.endswith(" ok") for line in spi), output
    assert "FAIL spi" not in output


def routed(text, driver, sink_type, delay):
    pattern = rf"^(io\t[^\t]*\t{re.escape(driver)}\t[^\t]*\t[^\t]*\t[^\t]*\t{sink_type}\t[^\t]*\t)\S+$"
    changed, count = re.subn(pattern, rf"\g<1>{delay}", text, flags=re.M)
    assert count == 1, (driver, sink_type, count)
    return changed


@pytest.mark.parametrize("driver, sink_type, delay, message", [
    # SCK late to the MISO register's clock: MISO changes too late for the host
    ("spi_sck$tr_io", "DCCA", "12.000", "MISO change after SCK fall, at the pins"),
    # SCK late to its sampling register: MOSI is sampled after its hold time
    ("spi_sck$tr_io", "TRELLIS_FF", "12.000", "MOSI sample after SCK rise, latest"),
    # MOSI late to its I/O cell: MOSI is sampled before its setup
    ("spi_mosi$tr_io", "SIOLOGIC", "25.000", "MOSI sample after SCK rise, earliest"),
])
def test_spi_budget_fails_on_slow_paths(tmp_path, driver, sink_type, delay, message):
    dump = edited(tmp_path, os.path.join(CASES, "shell.io_delays"), "slow.io_delays",
                  lambda text: routed(text, driver, sink_type, delay))
    code, output = budget(dump)
    assert code == 1
    assert f"FAIL spi {message}" in output


def test_spi_register_outside_io_cell_fails(tmp_path):
    def moved(text):
        return text.replace("\tspi_mosi$tr_io$IOL\tSIOLOGIC\tPADDI\t", "\tmosi_pin_TRELLIS_FF_Q\tTRELLIS_FF\tM\t")
    dump = edited(tmp_path, os.path.join(CASES, "shell.io_delays"), "moved.io_delays", moved)
    code, output = budget(dump)
    assert code == 1
    assert "FAIL spi spi_mosi is not registered in its I/O cell" in output
    assert "FAIL hyperram" not in output


def test_hyperram_capture_in_fabric_fails():
    # the earlier shell, whose DQ left the I/O logic for flip-flops clocked by RWDS
    code, output = budget(os.path.join(CASES, "shell_rwds_clock.io_delays"))
    assert code == 1
    assert re.search(r"^FAIL hyperram read hr_dq\[0\] capture: input leaves the I/O logic unregistered", output, re.M)
    assert re.search(r"^FAIL hyperram read hr_rwds capture: input reaches ", output, re.M)


@pytest.mark.parametrize("figure, value, failure", [
    ("hyperram.ckd_max", "9.000", r"hr_dq\[0\] margin for x"),
    ("hyperram.read_skew", "1.500", r"hr_rwds margin for x"),
    # an eye of 1.05 ns half-width: the nearest reachable centre is 0.91 ns away in the
    # gap, but training takes the middle of a 6-tap window, 3.5 taps from its edge
    ("hyperram.read_skew", "1.450", r"hr_dq\[0\] margin for x"),
    ("hyperram.drift", "0.500", r"drift per tracking round"),
])
def test_hyperram_read_fails_on_bad_figures(tmp_path, figure, value, failure):
    def change(text):
        return re.sub(rf"^(``{re.escape(figure)}``\s+)\S+", rf"\g<1>{value}", text, flags=re.M)
    figures = edited(tmp_path, os.path.join(ROOT, "doc", "io_budgets.rst"), "figures.rst", change)
    code, output = budget(os.path.join(CASES, "shell.io_delays"), figures)
    assert code == 1
    assert re.search(rf"^FAIL hyperram read {failure}", output, re.M), output


@pytest.mark.parametrize("change, message", [
    (lambda text: text.rsplit("end\t", 1)[0], "no end record"),
    (lambda text: re.sub(r"^io\t[^\n]*\n", "", text, count=1, flags=re.M), "does not match"),
    (lambda text: text.replace("\nio\t", "\nio\tx\t", 1), "not an io record"),
])
def test_unreadable_io_dump_fails(tmp_path, change, message):
    dump = edited(tmp_path, os.path.join(CASES, "shell.io_delays"), "broken.io_delays", change)
    code, output = budget(dump)
    assert code == 2
    assert message in output


def test_missing_net_fails(tmp_path):
    def drop(text):
        pad = r"io\t\S+\tu_shell\.u_hyperram\.g_pin\[8\]\.g_rwds\.u_pad\tTRELLIS_IO\tO\t"
        lines = [line for line in text.splitlines(True) if not re.match(pad, line)]
        count = sum(1 for line in lines if line.startswith("io\t"))
        return re.sub(r"^end\t\d+$", f"end\t{count}", "".join(lines), flags=re.M)
    dump = edited(tmp_path, os.path.join(CASES, "shell.io_delays"), "short.io_delays", drop)
    code, output = budget(dump)
    assert code == 2
    assert "no routed net for hr_rwds pad" in output
