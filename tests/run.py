#!/usr/bin/env python3
"""Build and run the Verilator testbenches and report one line per bench."""

import argparse
import concurrent.futures
import glob
import os
import re
import shutil
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "tests"

PACKAGES = ["rtl/c2rx_pkg.sv", "rtl/gen/*.sv", "tb/common/*.sv"]
LIBRARIES = ["rtl/common", "rtl/shell", "rtl/core", "rtl/top"]
SUMMARY = re.compile(r"^(\S+): (\d+) passed, (\d+) failed\s*$")


@dataclass
class Bench:
    name: str
    top: str
    sources: list
    ecp5: bool = False
    quick: bool = True
    full: bool = True
    timeout: int = 600
    parameters: dict = field(default_factory=dict)
    plusargs: list = field(default_factory=list)
    vectors: str = ""
    top_cases: str = ""
    quick_cases: str = ""
    # the bench must run to its summary with failures, and its log must hold this
    # line with a count above zero; used where a case shows a fault that is needed
    must_fail_with: str = ""


HRAM_SOURCES = ["rtl/shell/hyperram_ctrl.sv", "tb/models/hyperram_model.sv", "tb/hyperram_ctrl/tb_hyperram_ctrl.sv",
                "tb/hyperram_ctrl/untrained_capture.sv"]

BENCHES = [
    Bench("ldpc_decoder", "tb_ldpc_decoder",
          ["rtl/core/ldpc_decoder.sv", "tb/ldpc_decoder/tb_ldpc_decoder.sv"],
          vectors="tests/cases/ldpc/*.vec tests/cases/ldpc/*.stream", timeout=900),
    Bench("ldpc_decoder_long", "tb_ldpc_decoder",
          ["rtl/core/ldpc_decoder.sv", "tb/ldpc_decoder/tb_ldpc_decoder.sv"],
          vectors="tests/cases/ldpc/*.vec tests/cases/ldpc/*.stream", quick=False, timeout=3600,
          plusargs=["+rounds=20", "+load_frames=300", "+load_seeds=3", "+time_limit_us=2000000"]),
    Bench("ldpc_load", "tb_ldpc_load",
          ["rtl/core/ldpc_decoder.sv", "tb/ldpc_decoder/tb_ldpc_load.sv"],
          vectors="tests/cases/ldpc_load/*.load", quick=False, timeout=3600,
          plusargs=["+time_limit_us=400000"]),
    Bench("ldpc_pool", "tb_ldpc_pool",
          ["rtl/core/ldpc_decoder.sv", "tb/ldpc_decoder/tb_ldpc_pool.sv"],
          vectors=" ".join(f"tests/cases/ldpc_pool/{name}.pool" for name in
                           ("converge_seed1", "converge_seed2", "failing_slice_0", "failing_slice_2", "mode_changes",
                            "dropped_idle", "reset", "credit_clear", "clear_in_frame", "every_limit", "ladder_a",
                            "ladder_b", "ladder_c", "burst_full_credit", "mode_change_full_credit", "pool_timing")),
          quick=False, timeout=3600, plusargs=["+time_limit_us=400000"]),
    Bench("ldpc_pool_dropped_queued", "tb_ldpc_pool",
          ["rtl/core/ldpc_decoder.sv", "tb/ldpc_decoder/tb_ldpc_pool.sv"],
          vectors="tests/cases/ldpc_pool/dropped_queued.pool", quick=False, plusargs=["+time_limit_us=400000"]),
    Bench("ldpc_pool_refused", "tb_ldpc_pool",
          ["rtl/core/ldpc_decoder.sv", "tb/ldpc_decoder/tb_ldpc_pool.sv"],
          vectors="tests/cases/ldpc_pool/refused.pool", quick=False, plusargs=["+time_limit_us=400000"]),
    # one frame of this case is expected an iteration late, and the bench must see it
    Bench("ldpc_pool_planted", "tb_ldpc_pool",
          ["rtl/core/ldpc_decoder.sv", "tb/ldpc_decoder/tb_ldpc_pool.sv"],
          vectors="tests/cases/ldpc_pool_planted/*.pool", must_fail_with="ldpc_pool_frames"),
    Bench("hyperram_model", "tb_hyperram_model",
          ["tb/models/hyperram_model.sv", "tb/hyperram_model/tb_hyperram_model.sv"]),
    Bench("hyperram_ctrl", "tb_hyperram_ctrl", HRAM_SOURCES, ecp5=True, plusargs=["+time_limit_us=40000"]),
    Bench("hyperram_ctrl_long", "tb_hyperram_ctrl", HRAM_SOURCES, ecp5=True, quick=False, timeout=3600,
          plusargs=["+records=2000", "+sweep_step_ps=100", "+drift_back", "+time_limit_us=120000"]),
    Bench("hyperram_regs", "tb_hyperram_regs",
          ["rtl/shell/spi_regs.sv", "rtl/shell/hyperram_ctrl.sv", "tb/models/hyperram_model.sv", "tb/top/spi_host.sv",
           "tb/hyperram_ctrl/tb_hyperram_regs.sv"], ecp5=True),
    Bench("hyperram_untrained_early", "tb_hyperram_ctrl", HRAM_SOURCES, ecp5=True,
          plusargs=["+untrained", "+hram_delay_ps=2000"]),
    Bench("hyperram_untrained_late", "tb_hyperram_ctrl", HRAM_SOURCES, ecp5=True,
          plusargs=["+untrained", "+hram_delay_ps=8500"]),
    Bench("link_rx", "tb_link_rx",
          ["rtl/shell/link_rx.sv", "tb/link_rx/tb_link_rx.sv"], ecp5=True,
          vectors="tests/cases/link/*.msg tests/cases/link_lock/*.msg"),
    Bench("link_rx_long", "tb_link_rx",
          ["rtl/shell/link_rx.sv", "tb/link_rx/tb_link_rx.sv"], ecp5=True,
          vectors="tests/cases/link/*.msg tests/cases/link_lock/*.msg", quick=False, timeout=3600,
          plusargs=["+messages=200000", "+random_bits=40000000", "+time_limit_us=500000"]),
    Bench("deinterleaver", "tb_deinterleaver",
          ["rtl/core/deinterleaver.sv", "tb/deinterleaver/tb_deinterleaver.sv"],
          vectors="tests/cases/deint/*.txt"),
    Bench("slice_demap", "tb_slice_demap",
          ["rtl/core/slice_demap.sv", "tb/slice_demap/tb_slice_demap.sv"],
          vectors="tests/cases/demap/*.txt"),
    Bench("bb_parser", "tb_bb_parser",
          ["rtl/core/bb_parser.sv", "tb/bb_parser/tb_bb_parser.sv"],
          vectors="tests/cases/parser/*.txt"),
    Bench("mdio_master_spec", "tb_mdio_master_spec",
          ["rtl/shell/mdio_master.sv", "tb/models/mdio_phy_model.sv", "tb/mdio_master/tb_mdio_master_spec.sv"]),
    Bench("relay", "tb_relay",
          ["rtl/common/boundary_tx.sv", "rtl/common/relay.sv", "rtl/common/boundary_rx.sv", "tb/relay/tb_relay.sv"]),
    Bench("decoder_parser", "tb_decoder_parser", ["rtl/core/c2rx_core.sv", "tb/relay/tb_decoder_parser.sv"],
          timeout=900),
    Bench("merger", "tb_merger", ["rtl/core/merger.sv", "tb/merger/tb_merger.sv"]),
    Bench("eth_mac", "tb_eth_mac",
          ["rtl/shell/eth_mac.sv", "tb/top/rgmii_receiver.sv", "tb/eth_mac/tb_eth_mac.sv"], ecp5=True,
          vectors="tests/cases/mac/*.txt"),
    Bench("spi_regs", "tb_spi_regs", ["rtl/shell/spi_regs.sv", "tb/top/spi_host.sv", "tb/spi_regs/tb_spi_regs.sv"],
          parameters={"VARIANT": 0}),
    Bench("spi_regs_b", "tb_spi_regs", ["rtl/shell/spi_regs.sv", "tb/top/spi_host.sv", "tb/spi_regs/tb_spi_regs.sv"],
          parameters={"VARIANT": 1}),
    Bench("mdio_master", "tb_mdio_master",
          ["rtl/shell/mdio_master.sv", "tb/models/mdio_phy_model.sv", "tb/mdio_master/tb_mdio_master.sv"]),
    Bench("mdio_regs", "tb_mdio_regs",
          ["rtl/shell/spi_regs.sv", "rtl/shell/mdio_master.sv", "tb/models/mdio_phy_model.sv", "tb/top/spi_host.sv",
           "tb/mdio_master/tb_mdio_regs.sv"]),
    Bench("mdio_wait", "tb_mdio_wait",
          ["rtl/shell/spi_regs.sv", "rtl/shell/mdio_master.sv", "tb/models/mdio_phy_model.sv", "tb/top/spi_host.sv",
           "tb/mdio_master/tb_mdio_wait.sv"]),
    Bench("timestamp", "tb_timestamp",
          ["rtl/shell/timestamp.sv", "tb/timestamp/tb_timestamp.sv"], ecp5=True),
    Bench("relay_chain_0", "tb_relay_chain", ["tb/relay/tb_relay_chain.sv"], parameters={"RELAYS": 0}),
    Bench("relay_chain_1", "tb_relay_chain", ["tb/relay/tb_relay_chain.sv"], parameters={"RELAYS": 1}),
    Bench("relay_chain_2", "tb_relay_chain", ["tb/relay/tb_relay_chain.sv"], parameters={"RELAYS": 2}),
    Bench("top_a", "tb_top", [], ecp5=True, timeout=3600, parameters={"VARIANT": 0},
          plusargs=["+rwds_lag_ps=2500"],
          top_cases="tests/cases/top/a_*.json",
          quick_cases="tests/cases/top/a_basic.json tests/cases/top/a_ci.json"),
    Bench("top_b", "tb_top", [], ecp5=True, timeout=3600, parameters={"VARIANT": 1},
          plusargs=["+rwds_lag_ps=2500"],
          top_cases="tests/cases/top/b_*.json",
          quick_cases="tests/cases/top/b_basic.json tests/cases/top/b_ci.json"),
              # the HyperRAM's CK-to-data delay at both ends of its assumed range, and the
    # capture left untrained at the late end, where the datagrams must go wrong
    Bench("top_a_hram_early", "tb_top", ["tb/hyperram_ctrl/untrained_capture.sv"], ecp5=True, quick=False,
          timeout=3600, parameters={"VARIANT": 0}, plusargs=["+hram_delay_ps=2000"],
          top_cases="tests/cases/top/a_basic.json", quick_cases="tests/cases/top/a_basic.json"),
    Bench("top_a_hram_late", "tb_top", ["tb/hyperram_ctrl/untrained_capture.sv"], ecp5=True, quick=False,
          timeout=3600, parameters={"VARIANT": 0}, plusargs=["+hram_delay_ps=8500"],
          top_cases="tests/cases/top/a_basic.json", quick_cases="tests/cases/top/a_basic.json"),
    Bench("top_b_hram_early", "tb_top", ["tb/hyperram_ctrl/untrained_capture.sv"], ecp5=True, quick=False,
          timeout=3600, parameters={"VARIANT": 1}, plusargs=["+hram_delay_ps=2000"],
          top_cases="tests/cases/top/b_basic.json", quick_cases="tests/cases/top/b_basic.json"),
    Bench("top_b_hram_late", "tb_top", ["tb/hyperram_ctrl/untrained_capture.sv"], ecp5=True, quick=False,
          timeout=3600, parameters={"VARIANT": 1}, plusargs=["+hram_delay_ps=8500"],
          top_cases="tests/cases/top/b_basic.json", quick_cases="tests/cases/top/b_basic.json"),
    Bench("top_a_hram_untrained", "tb_top", ["tb/hyperram_ctrl/untrained_capture.sv"], ecp5=True, quick=False,
          timeout=3600, parameters={"VARIANT": 0}, plusargs=["+hram_delay_ps=8500", "+untrained"],
          top_cases="tests/cases/top/a_basic.json", quick_cases="tests/cases/top/a_basic.json",
          must_fail_with="hyperram_untrained"),
    Bench("top_b_hram_untrained", "tb_top", ["tb/hyperram_ctrl/untrained_capture.sv"], ecp5=True, quick=False,
          timeout=3600, parameters={"VARIANT": 1}, plusargs=["+hram_delay_ps=8500", "+untrained"],
          top_cases="tests/cases/top/b_basic.json", quick_cases="tests/cases/top/b_basic.json",
          must_fail_with="hyperram_untrained"),
    Bench("deinterleaver_spec_a", "tb_deinterleaver_spec",
          ["rtl/core/deinterleaver.sv", "tb/deinterleaver/tb_deinterleaver_spec.sv"],
          vectors="tests/cases/deint/*.txt", parameters={"VARIANT": 0}),
    Bench("deinterleaver_spec_b", "tb_deinterleaver_spec",
          ["rtl/core/deinterleaver.sv", "tb/deinterleaver/tb_deinterleaver_spec.sv"],
          vectors="tests/cases/deint/*.txt", parameters={"VARIANT": 1}),
    Bench("deinterleaver_outage_a", "tb_deinterleaver_outage",
          ["rtl/core/deinterleaver.sv", "tb/deinterleaver/tb_deinterleaver_outage.sv"], parameters={"VARIANT": 0}),
    Bench("deinterleaver_outage_b", "tb_deinterleaver_outage",
          ["rtl/core/deinterleaver.sv", "tb/deinterleaver/tb_deinterleaver_outage.sv"], parameters={"VARIANT": 1}),
    Bench("deinterleaver_outage_a_long", "tb_deinterleaver_outage",
          ["rtl/core/deinterleaver.sv", "tb/deinterleaver/tb_deinterleaver_outage.sv"], quick=False, timeout=1800,
          parameters={"VARIANT": 0}, plusargs=["+rounds=2000", "+verilator+seed+11", "+time_limit_us=2000000"]),
    Bench("deinterleaver_outage_b_long", "tb_deinterleaver_outage",
          ["rtl/core/deinterleaver.sv", "tb/deinterleaver/tb_deinterleaver_outage.sv"], quick=False, timeout=1800,
          parameters={"VARIANT": 1}, plusargs=["+rounds=2000", "+verilator+seed+12", "+time_limit_us=2000000"]),
    # the same cases inside c2rx_core, where the lost-frame mark is made
    Bench("deinterleaver_outage_core", "tb_deinterleaver_outage",
          ["rtl/core/c2rx_core.sv", "tb/deinterleaver/tb_deinterleaver_outage.sv"], timeout=900,
          parameters={"VARIANT": 0, "CORE": 1}),
    Bench("bb_parser_spec", "tb_bb_parser_spec",
          ["rtl/core/bb_parser.sv", "tb/bb_parser/tb_bb_parser_spec.sv"],
          vectors="tests/cases/parser/*.txt"),
    Bench("merger_spec_a", "tb_merger_spec", ["rtl/core/merger.sv", "tb/merger/tb_merger_spec.sv"],
          parameters={"VARIANT": 0}, timeout=900, plusargs=["+skip=expiry"]),
    Bench("merger_spec_a_expiry", "tb_merger_spec", ["rtl/core/merger.sv", "tb/merger/tb_merger_spec.sv"],
          parameters={"VARIANT": 0}, quick=False, timeout=1800, plusargs=["+only=expiry"]),
    Bench("merger_spec_b", "tb_merger_spec", ["rtl/core/merger.sv", "tb/merger/tb_merger_spec.sv"],
          parameters={"VARIANT": 1}),
    Bench("eth_mac_spec", "tb_eth_mac_spec", ["rtl/shell/eth_mac.sv", "tb/eth_mac/tb_eth_mac_spec.sv"],
          ecp5=True, vectors="tests/cases/mac/*.txt"),
    Bench("spi_regs_spec_a", "tb_spi_regs_spec", ["rtl/shell/spi_regs.sv", "tb/spi_regs/tb_spi_regs_spec.sv"],
          parameters={"VARIANT": 0}),
    Bench("spi_regs_spec_b", "tb_spi_regs_spec", ["rtl/shell/spi_regs.sv", "tb/spi_regs/tb_spi_regs_spec.sv"],
          parameters={"VARIANT": 1}),
    Bench("merger_restart", "tb_merger_spec", ["rtl/core/merger.sv", "tb/merger/tb_merger_spec.sv"],
          parameters={"VARIANT": 0}, timeout=900, plusargs=["+only=restart"]),
    # full-length runs at the real 27 MHz reference, outside the quick and full sets
    Bench("full_a_140", "tb_top", ["tb/top/full_length/*.sv"], ecp5=True, quick=False, full=False, timeout=4 * 3600,
          parameters={"VARIANT": 0}, plusargs=["+rwds_lag_ps=2500", "+ring_report_ms=5"],
          top_cases="tests/cases/top/full_a_140.json", quick_cases="tests/cases/top/full_a_140.json"),
    Bench("full_a_105", "tb_top", ["tb/top/full_length/*.sv"], ecp5=True, quick=False, full=False, timeout=4 * 3600,
          parameters={"VARIANT": 0}, plusargs=["+rwds_lag_ps=2500", "+ring_report_ms=5"],
          top_cases="tests/cases/top/full_a_105.json", quick_cases="tests/cases/top/full_a_105.json"),
    Bench("full_b_105", "tb_top", ["tb/top/full_length/*.sv"], ecp5=True, quick=False, full=False, timeout=4 * 3600,
          parameters={"VARIANT": 1}, plusargs=["+rwds_lag_ps=2500", "+ring_report_ms=5"],
          top_cases="tests/cases/top/full_b_105.json", quick_cases="tests/cases/top/full_b_105.json"),
]

TOP_SOURCES = ["tb/models/hyperram_model.sv", "tb/top/*.sv"]

# benches that fail on the present RTL and stay in the set as listed misses;
# each runs every time, is reported as MISS with its reason, and must be
# taken off this list once it passes. A top-level case is named bench/case.
KNOWN_MISSES = {
}


def expand(patterns):
    files = []
    for pattern in patterns:
        matches = sorted(glob.glob(str(ROOT / pattern)))
        if not matches and not any(ch in pattern for ch in "*?["):
            raise FileNotFoundError(pattern)
        files += [m for m in matches if m not in files]
    return files


def run_logged(command, log, timeout, cwd=None, env=None):
    with open(log, "w") as handle:
        handle.write("$ " + " ".join(str(c) for c in command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=cwd, env=env)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def build(bench, directory, coverage, build_jobs):
    # modules below the named files are found by name in the library folders
    sources = bench.sources if not bench.top_cases else TOP_SOURCES + bench.sources
    files = expand(PACKAGES + sources)
    libraries = LIBRARIES + (["sim/ecp5"] if bench.ecp5 else [])
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", bench.top, "--timescale", "1ns/1ps", "-Mdir", str(directory / "obj"),
               "-o", "sim", "-j", str(build_jobs), "-MAKEFLAGS", "OPT_FAST=-O2",
               "--x-assign", "unique", "--x-initial", "unique",
               "-I" + str(ROOT / "tb" / "common")]
    for library in libraries:
        command += ["-y", str(ROOT / library)]
    command.append("+libext+.sv")
    if coverage:
        command += ["--coverage-line"]
    for name, value in bench.parameters.items():
        command.append(f"-G{name}={value}")
    command += files

    # drop the jobserver of a make above the runner, or Verilator's make
    # takes its tokens and holds back the other stages of make -j ci
    environment = {name: value for name, value in os.environ.items() if name not in ("MAKEFLAGS", "MFLAGS")}
    return run_logged(command, directory / "build.log", 1200, cwd=directory, env=environment)


def vector_list(bench, directory):
    files = sorted({match for part in bench.vectors.split() for match in glob.glob(str(ROOT / part))})
    if not files:
        return None
    listing = directory / "vectors.lst"
    listing.write_text("".join(f + "\n" for f in files))
    return listing


def generate_case(case_json, directory):
    out = directory / "generated"
    if out.exists():
        shutil.rmtree(out)
    command = [sys.executable, "-m", "model.gen_vectors", "--top", str(case_json), "--out", str(out)]
    code = run_logged(command, directory / "generate.log", 1200, cwd=ROOT)
    return out if code == 0 else None


def run_case(bench, directory, plusargs, case, coverage):
    arguments = list(plusargs)
    log = directory / "run.log"
    if case:
        case_directory = directory / Path(case).stem
        case_directory.mkdir(exist_ok=True)
        generated = generate_case(case, case_directory)
        if generated is None:
            return f"case generator failed for {Path(case).name}", None, "", log
        arguments.append(f"+case={generated}")
        log = case_directory / "run.log"
    if log.with_suffix(".dat").exists():
        log.with_suffix(".dat").unlink()
    if coverage:
        arguments.append(f"+verilator+coverage+file+{log.with_suffix('.dat')}")
    code = run_logged([str(directory / "obj" / "sim")] + arguments, log, bench.timeout)
    return None, code, log.read_text(errors="replace"), log


def run_bench(bench, quick, coverage, build_jobs, case_jobs, case_pattern=None):
    directory = BUILD / bench.name
    directory.mkdir(parents=True, exist_ok=True)
    started = time.time()

    try:
        code = build(bench, directory, coverage, build_jobs)
    except FileNotFoundError as missing:
        return bench.name, "ERROR", f"missing source {missing}", started
    if code != 0:
        reason = "build timed out" if code is None else "build failed"
        return bench.name, "ERROR", f"{reason}, see {directory / 'build.log'}", started

    plusargs = list(bench.plusargs)
    if bench.vectors:
        listing = vector_list(bench, directory)
        if listing is None:
            return bench.name, "ERROR", f"no vectors match {bench.vectors}", started
        plusargs.append(f"+vectors={listing}")

    cases = [None]
    if bench.top_cases:
        pattern = case_pattern or (bench.quick_cases if quick else bench.top_cases)
        cases = sorted({match for part in pattern.split() for match in glob.glob(str(ROOT / part))})
        if not cases:
            return bench.name, "ERROR", f"no cases match {pattern}", started

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, case_jobs)) as pool:
        outcomes = list(pool.map(lambda case: run_case(bench, directory, plusargs, case, coverage), cases))

    passed = failed = 0
    notes = []
    misses = []
    for case, (error, code, text, log) in zip(cases, outcomes):
        if error:
            return bench.name, "ERROR", error, started
        counts = [SUMMARY.match(line) for line in text.splitlines()]
        counts = [m for m in counts if m]
        if code is None:
            return bench.name, "ERROR", f"timed out after {bench.timeout} s, see {log}", started
        if not counts:
            return bench.name, "ERROR", f"no summary line (exit {code}), see {log}", started
        case_passed, case_failed = int(counts[-1].group(2)), int(counts[-1].group(3))
        passed += case_passed
        failed += case_failed
        name = Path(case).stem if case else bench.name
        listed = KNOWN_MISSES.get(f"{bench.name}/{name}")
        if bench.must_fail_with:
            shown = re.search(rf"^{bench.must_fail_with}: (\d+) ", text, re.MULTILINE)
            if not case_failed or not shown or int(shown.group(1)) == 0:
                notes.append(f"{name}: the fault did not show ({case_failed} failed checks, "
                             f"{bench.must_fail_with} {shown.group(1) if shown else 'missing'}), see {log}")
            continue
        bad = code != 0 or case_failed or case_passed == 0
        if bad and listed:
            misses.append(f"{name}: listed miss, {listed}, see {log}")
        elif bad:
            notes.append(f"{name}: exit {code}, see {log}")
        elif listed:
            notes.append(f"{name}: listed as a miss but passes, so take it off the list")

    status = "FAIL" if notes else "MISS" if misses else "PASS"
    detail = f"{passed} passed, {failed} failed"
    if notes or misses:
        detail += "; " + "; ".join(notes + misses)
    return bench.name, status, detail, started


def collect_coverage():
    data = sorted(str(p) for p in BUILD.rglob("run.dat"))
    if not data:
        print("coverage: no coverage data written")
        return False
    merged = BUILD / "coverage.dat"
    annotated = BUILD / "coverage"
    if annotated.exists():
        shutil.rmtree(annotated)
    subprocess.run(["verilator_coverage", "-write", str(merged)] + data, check=True,
                   stdout=subprocess.DEVNULL)
    subprocess.run(["verilator_coverage", "--annotate-all", "--annotate-min", "1", "--annotate", str(annotated),
                    str(merged)],
                   check=True, stdout=subprocess.DEVNULL)

    # the annotated copies are named by file name only, so they are matched
    # against the names of the RTL sources
    rtl_names = {path.name for path in (ROOT / "rtl").rglob("*.sv")}
    covered = total = 0
    for path in sorted(annotated.glob("*.sv")):
        if path.name not in rtl_names:
            continue
        file_covered = file_total = 0
        for line in path.read_text(errors="replace").splitlines():
            mark = re.match(r"^([ %~+])(\d{6})", line)
            if mark:
                file_total += 1
                file_covered += mark.group(1) != "%"
        covered += file_covered
        total += file_total
        print(f"coverage: {path.name:28s} {file_covered:5d} of {file_total:5d}")
    share = 100.0 * covered / total if total else 0.0
    print(f"coverage: {covered} of {total} RTL line points hit ({share:.1f}%), annotated in {annotated}")
    return total > 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    selection = parser.add_mutually_exclusive_group()
    selection.add_argument("--quick", action="store_true", help="the CI set (default)")
    selection.add_argument("--full", action="store_true", help="every bench with long runs")
    selection.add_argument("--only", metavar="NAME", action="append", help="one bench, repeatable")
    parser.add_argument("--jobs", type=int, default=8, help="benches built and run at once")
    parser.add_argument("--build-jobs", type=int,
                        help="compiler jobs of a build (default 4 for a bench alone or a top-level bench, else 1)")
    parser.add_argument("--case-jobs", type=int, default=2, help="top-level cases of one bench run at once")
    parser.add_argument("--coverage", action="store_true", help="collect line coverage")
    parser.add_argument("--list", action="store_true", help="list the benches and stop")
    parser.add_argument("--case", metavar="PATTERN", help="top-level cases to run instead of the set's")
    parser.add_argument("--build", metavar="DIR", help="build folder, build/tests by default")
    options = parser.parse_args()

    global BUILD
    if options.build:
        BUILD = Path(options.build).resolve()

    if options.list:
        for bench in BENCHES:
            sets = ",".join(s for s, on in (("quick", bench.quick), ("full", bench.full)) if on)
            print(f"{bench.name:20s} {sets}")
        return 0

    if options.only:
        known = {b.name for b in BENCHES}
        unknown = [n for n in options.only if n not in known]
        if unknown:
            print(f"unknown bench: {', '.join(unknown)}")
            return 2
        chosen = [b for b in BENCHES if b.name in options.only]
    elif options.full:
        chosen = [b for b in BENCHES if b.full]
    else:
        chosen = [b for b in BENCHES if b.quick]

    if shutil.which("verilator") is None:
        print("tests: verilator not found")
        print(f"tests: 0 passed, {len(chosen)} failed")
        return 1

    os.environ.setdefault("TMPDIR", "/tmp")
    BUILD.mkdir(parents=True, exist_ok=True)
    quick = not options.full
    alone = options.jobs == 1 or len(chosen) == 1
    results = {}

    # the top-level benches run longest, so they are started first and get
    # more compiler jobs
    order = sorted(chosen, key=lambda bench: not bench.top_cases)
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        futures = {}
        for bench in order:
            build_jobs = options.build_jobs or (4 if alone or bench.top_cases else 1)
            futures[pool.submit(run_bench, bench, quick, options.coverage, build_jobs, options.case_jobs,
                                options.case)] = bench
        for future in concurrent.futures.as_completed(futures):
            bench = futures[future]
            try:
                name, status, detail, started = future.result()
            except Exception as error:
                name, status, detail, started = bench.name, "ERROR", f"runner exception: {error}", 0
            results[name] = (status, detail, time.time() - started if started else 0)

    for bench in chosen:
        status, detail, seconds = results[bench.name]
        if bench.name in KNOWN_MISSES:
            if status == "FAIL":
                status = "MISS"
                detail += f"; listed miss: {KNOWN_MISSES[bench.name]}"
            elif status == "PASS":
                status = "FAIL"
                detail += "; listed as a miss but passes, so take it off the list"
            results[bench.name] = (status, detail, seconds)
        print(f"{status:5s} {bench.name:20s} {detail} ({seconds:.0f} s)")

    good = sum(1 for s, _, _ in results.values() if s == "PASS")
    missed = sum(1 for s, _, _ in results.values() if s == "MISS")
    bad = len(chosen) - good - missed
    if missed:
        print(f"tests: {missed} listed misses ran and failed as listed (not counted as passed)")
    coverage_ok = True
    if options.coverage:
        coverage_ok = collect_coverage()
    print(f"tests: {good} passed, {bad} failed")
    return 0 if bad == 0 and coverage_ok else 1


if __name__ == "__main__":
    sys.exit(main())
