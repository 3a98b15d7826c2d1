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


# clears launched at an edge of their own clock

def clears(dump=None, sdf=None, table=None):
    return crossings(dump or os.path.join(CASES, "clears.crossings"), table=table, sdf=sdf)


def test_edge_launched_clears_pass():
    code, output = clears()
    assert code == 0, output
    # the cleared register's path to itself and the register cleared through a copy are held in reset, and a
    # register without a clear and a LUT RAM write enable are only counted
    assert re.search(r"^clears 2 registers cleared at an edge of their own clock from 1 launching registers, "
                     r"2 paths into registers cleared with them, 1 paths into registers without an asynchronous "
                     r"clear and 1 memory pins behind them not timed, "
                     r"worst 3\.487 ns against 4\.000 ns", output, re.M)
    assert "the SDF has no clear-to-output arc for TRELLIS_FF, so its clock-to-output figure is used" in output


def routed_clear(text, record, sink, route):
    # the max route of the one launch or cleared record that ends at this sink
    lines = text.splitlines(True)
    changed = 0
    for index, line in enumerate(lines):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "launch" == record and fields[5] == sink:
            fields[9] = route
        elif fields[0] == "cleared" == record and f"{fields[3]}.{fields[5]}" == sink:
            fields[7] = route
        else:
            continue
        lines[index] = "\t".join(fields) + "\n"
        changed += 1
    assert changed == 1, (record, sink)
    return "".join(lines)


@pytest.mark.parametrize("record, sink, route, failure", [
    # the cleared output settles too late at a register behind it
    ("cleared", "u_side.total_TRELLIS_FF_Q.DI", "6.500",
     r"u_xrst\.side_n_TRELLIS_FF_Q -> u_side\.count_TRELLIS_FF_Q -> u_side\.total_TRELLIS_FF_Q\.DI \(clk_a\): "
     r"10\.197 ns against 8\.000 ns"),
    # a register on the falling edge has half a period
    ("cleared", "u_side.shadow_TRELLIS_FF_Q.DI", "1.200",
     r"u_xrst\.side_n_TRELLIS_FF_Q -> u_side\.count_TRELLIS_FF_Q_1 -> u_side\.shadow_TRELLIS_FF_Q\.DI \(clk_a\): "
     r"4\.087 ns against 4\.000 ns"),
    # the release reaches the cleared register too late
    ("launch", "u_side.count_TRELLIS_FF_Q_1", "7.500",
     r"u_xrst\.side_n_TRELLIS_FF_Q -> u_side\.count_TRELLIS_FF_Q_1\.LSR \(clk_a\): 8\.537 ns against 8\.000 ns"),
])
def test_late_edge_launched_clear_fails(tmp_path, record, sink, route, failure):
    dump = edited(tmp_path, os.path.join(CASES, "clears.crossings"), "late.crossings",
                  lambda text: routed_clear(text, record, sink, route))
    code, output = clears(dump)
    assert code == 1
    assert re.search(rf"^FAIL clear {failure}", output, re.M), output


def test_paths_into_registers_cleared_at_the_same_edge_are_not_timed(tmp_path):
    dump = edited(tmp_path, os.path.join(CASES, "clears.crossings"), "late.crossings",
                  lambda text: routed_clear(text, "cleared", "u_side.count_TRELLIS_FF_Q.DI", "20.000"))
    code, output = clears(dump)
    assert code == 0, output


@pytest.mark.parametrize("change, failure", [
    # the register without a clear takes one from another reset
    (lambda text: text.replace("TRELLIS_FF\tDI\tposedge:$glbnet$rgmii_rxc$TRELLIS_IO_IN\t20.000\t4\tnone",
                               "TRELLIS_FF\tDI\tposedge:$glbnet$rgmii_rxc$TRELLIS_IO_IN\t20.000\t4\tasync")
     .replace("end\t2\t0\t1\t2\t7\t6", "clear\tu_side.data_TRELLIS_FF_Q\tu_other.rst_n_TRELLIS_FF_Q\nend\t2\t0\t1\t2\t7\t7"),
     r"u_side\.count_TRELLIS_FF_Q -> u_side\.data_TRELLIS_FF_Q\.DI \(clk_a\): 24\.052 ns against 8\.000 ns"),
    # the copy that clears late is no longer cleared by the side's reset
    (lambda text: text.replace("clear\tu_side.late_TRELLIS_FF_Q\tu_xrst.side_n_TRELLIS_FF_Q\n", "")
     .replace("end\t2\t0\t1\t2\t7\t6", "end\t2\t0\t1\t2\t7\t5"),
     r"u_side\.count_TRELLIS_FF_Q_1 -> u_side\.late_TRELLIS_FF_Q\.DI \(clk_a\): 23\.952 ns against 8\.000 ns"),
])
def test_registers_of_another_reset_are_timed(tmp_path, change, failure):
    dump = edited(tmp_path, os.path.join(CASES, "clears.crossings"), "other.crossings", change)
    code, output = clears(dump)
    assert code == 1, output
    assert re.search(rf"^FAIL clear u_xrst\.side_n_TRELLIS_FF_Q -> {failure}", output, re.M), output


def test_clear_to_output_arc_is_used_when_the_sdf_has_one(tmp_path):
    def with_arc(text):
        return text.replace("(IOPATH CLK Q (329:362:395) (329:362:395))",
                            "(IOPATH CLK Q (329:362:395) (329:362:395))\n        (IOPATH LSR Q (400:500:1000) (400:500:1000))", 1)
    # 0.605 ns more than the clock-to-output figure takes the falling-edge sink over half a period
    sdf = edited(tmp_path, os.path.join(CASES, "xing.sdf"), "arc.sdf", with_arc)
    code, output = clears(sdf=sdf)
    assert code == 1, output
    assert re.search(r"^FAIL clear .* -> u_side\.shadow_TRELLIS_FF_Q\.DI \(clk_a\): 4\.092 ns against 4\.000 ns",
                     output, re.M)
    assert "clock-to-output figure is used" not in output


@pytest.mark.parametrize("change, message", [
    # a launching register or a sink without figures in the SDF
    (lambda text: text.replace("\tu_xrst.side_n_TRELLIS_FF_Q\tTRELLIS_FF\t", "\tu_xrst.side_n_TRELLIS_FF_Q\tDP16KD\t"),
     "no clock-to-output figure for DP16KD in the SDF"),
    (lambda text: text.replace("\tu_side.shadow_TRELLIS_FF_Q\tTRELLIS_FF\t", "\tu_side.shadow_TRELLIS_FF_Q\tMULT18X18D\t"),
     "no setup and hold figures for MULT18X18D in the SDF"),
    # cleared lines of a register that no launch line names
    (lambda text: re.sub(r"^launch\t[^\n]*u_side\.count_TRELLIS_FF_Q_1\t[^\n]*\n", "", text, flags=re.M)
     .replace("end\t2\t0\t1\t2\t7\t6", "end\t2\t0\t1\t1\t7\t6"), "has cleared lines but no launch line"),
    (lambda text: text.replace("\ncleared\t", "\ncleared\tx\t", 1), "unknown record"),
    (lambda text: text.replace("end\t2\t0\t1\t2\t7\t6", "end\t2\t0\t1\t2\t7"), "does not match"),
    # a sink with a clear that no clear line explains, or a launch that no clear line names
    (lambda text: text.replace("clear\tu_side.total_TRELLIS_FF_Q\tu_other.rst_n_TRELLIS_FF_Q\n", "")
     .replace("end\t2\t0\t1\t2\t7\t6", "end\t2\t0\t1\t2\t7\t5"),
     "u_side.total_TRELLIS_FF_Q has an asynchronous clear but no clear line"),
    (lambda text: text.replace("clear\tu_side.count_TRELLIS_FF_Q\tu_xrst.side_n_TRELLIS_FF_Q\n",
                               "clear\tu_side.count_TRELLIS_FF_Q\tu_other.rst_n_TRELLIS_FF_Q\n"),
     "no clear line names u_xrst.side_n_TRELLIS_FF_Q behind u_side.count_TRELLIS_FF_Q"),
    (lambda text: text.replace("\tasync\n", "\tmaybe\n", 1), "unknown record"),
    # a dump of the second format, which did not say which sinks have a clear
    (lambda text: text.replace("format\tcrossings\t3", "format\tcrossings\t2"), "not a crossings dump"),
])
def test_clear_figures_missing_fail(tmp_path, change, message):
    dump = edited(tmp_path, os.path.join(CASES, "clears.crossings"), "broken.crossings", change)
    code, output = clears(dump)
    assert code == 2, output
    assert message in output


def test_edge_launched_clear_of_unlisted_clock_fails(tmp_path):
    table = edited(tmp_path, os.path.join(CASES, "xing_crossings.tsv"), "table.tsv",
                   lambda text: text.replace("^rgmii_rxc", "^other_clock"))
    code, output = clears(table=table)
    assert code == 1
    assert re.search(r"^FAIL clear u_xrst\.side_n_TRELLIS_FF_Q -> u_side\.count_TRELLIS_FF_Q\.LSR "
                     r"\(posedge:\$glbnet\$rgmii_rxc\$TRELLIS_IO_IN\): clock not in the table", output, re.M)
