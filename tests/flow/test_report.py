import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "cases" / "flow" / "pnr_report.json"
CLOCKS = ROOT / "flow" / "clocks.tsv"


def routed(tmp_path, edit=None, seeds=(1, 2)):
    folder = tmp_path / "pnr"
    for seed in seeds:
        run = folder / f"seed{seed}"
        run.mkdir(parents=True)
        report = json.loads(CASE.read_text())
        if edit and seed == seeds[-1]:
            edit(report)
        (run / "report.json").write_text(json.dumps(report))
        (run / "pnr.log").write_text("Info: Program finished normally.\n")
    return folder


def report(folder, clocks=CLOCKS):
    command = [sys.executable, str(ROOT / "flow" / "report.py"), "pnr", str(folder), "--seeds", "1", "2",
               "--committed", "1", "--clocks", str(clocks)]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


def test_every_listed_clock_passes(tmp_path):
    result = report(routed(tmp_path))
    assert result.returncode == 0, result.stderr
    assert "meets every target on seeds 1, 2 of 2" in result.stdout
    assert "u_shell.eth_clk90" in result.stdout and "covered by flow/io_budget.py" in result.stdout


def test_missing_clock_fails(tmp_path):
    folder = routed(tmp_path, lambda report: report["fmax"].pop("$glbnet$dec_clk"))
    result = report(folder)
    assert result.returncode != 0
    assert "seed 2: dec_clk (dec_clk, 90 MHz) is absent from the report" in result.stderr


def test_missing_link_clock_fails(tmp_path):
    folder = routed(tmp_path, lambda report: report["fmax"].pop("$glbnet$link_clk[3]$TRELLIS_IO_IN"))
    result = report(folder)
    assert result.returncode != 0
    assert "link_clk[3] (link 3 capture, 100 MHz) is absent" in result.stderr


def test_absent_clock_needs_its_check(tmp_path):
    # the same report fails once the table no longer says which check covers eth_clk90
    table = tmp_path / "clocks.tsv"
    text = CLOCKS.read_text()
    line = next(line for line in text.splitlines() if line.startswith("u_shell.eth_clk90\t"))
    table.write_text(text.replace(line, "u_shell.eth_clk90\t125\teth_clk90\treported"))
    result = report(routed(tmp_path), table)
    assert result.returncode != 0
    assert "u_shell.eth_clk90 (eth_clk90, 125 MHz) is absent from the report" in result.stderr


def test_unlisted_clock_fails(tmp_path):
    def extra(report):
        report["fmax"]["$glbnet$osc_25m$TRELLIS_IO_IN"] = {"achieved": 300.0, "constraint": 25.0}
    result = report(routed(tmp_path, extra))
    assert result.returncode != 0
    assert "clock $glbnet$osc_25m$TRELLIS_IO_IN is not listed" in result.stderr


def test_wrong_constraint_fails(tmp_path):
    def slower(report):
        report["fmax"]["$glbnet$u_shell.eth_clk"]["constraint"] = 100.0
    result = report(routed(tmp_path, slower))
    assert result.returncode != 0
    assert "u_shell.eth_clk (eth_clk) is constrained to 100.00 MHz, listed at 125 MHz" in result.stderr


def test_unreadable_table_fails(tmp_path):
    table = tmp_path / "clocks.tsv"
    table.write_text("core_clk\t100\tcore_clk\tmaybe\n")
    result = report(routed(tmp_path), table)
    assert result.returncode != 0
    assert "presence must be" in result.stderr
    shutil.rmtree(tmp_path / "pnr")
    table.write_text("core_clk 100\n")
    result = report(routed(tmp_path), table)
    assert result.returncode != 0
    assert "expected clock, MHz, role and presence" in result.stderr


def test_table_covers_every_lpf_clock():
    listed = {line.split("\t")[0] for line in CLOCKS.read_text().splitlines() if line and not line.startswith("#")}
    lpf = (ROOT / "constraints" / "c2rx.lpf").read_text()
    ports = {line.split('"')[1] for line in lpf.splitlines() if line.startswith("FREQUENCY PORT")}
    # the board oscillator feeds the PLLs only
    assert ports - listed == {"osc_25m"}


def test_median_and_readiness(tmp_path):
    def slower(report):
        report["fmax"]["$glbnet$core_clk"]["achieved"] = 101.0

    folder = routed(tmp_path, slower)
    first = json.loads(CASE.read_text())["fmax"]["$glbnet$core_clk"]["achieved"]
    result = report(folder)
    assert result.returncode == 0, result.stderr
    line = next(line for line in result.stdout.splitlines() if line.startswith("median core_clk"))
    assert f"{(first + 101.0) / 2:8.2f} MHz" in line
    assert ("NOT READY" in line) == ((first + 101.0) / 2 < 105.0)
