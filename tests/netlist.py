#!/usr/bin/env python3
"""Run the top-level smoke test on the synthesized netlist (Verilator) and the
four-state reset check on the same netlist (Icarus Verilog)."""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "netlist"
SMOKE_CASES = {"a": ROOT / "tests" / "cases" / "top" / "a_smoke.json",
               "b": ROOT / "tests" / "cases" / "netlist" / "b_smoke.json"}
SUMMARY = re.compile(r"^(\S+): (\d+) passed, (\d+) failed\s*$")

BENCH_SOURCES = ["tb/common/tb_report_pkg.sv", "tb/common/tb_queue_pkg.sv", "tb/models/hyperram_model.sv",
                 "tb/top/*.sv", "tb/netlist/netlist_top.sv"]
MODEL_SOURCES = ["sim/ecp5/DP16KD.sv", "tb/netlist/MULT18X18D.sv", "sim/ecp5/DELAYG.sv", "sim/ecp5/DELAYF.sv",
                 "sim/ecp5/EHXPLLL.sv", "sim/ecp5/IDDRX1F.sv", "sim/ecp5/ODDRX1F.sv", "sim/ecp5/BB.sv",
                 "sim/ecp5/FD1S3BX.sv"]
YOSYS_MODELS = ["ecp5/common_sim.vh", "ecp5/ccu2c_sim.vh", "simcells.v"]

# the smoke build expands the slice cells first and needs only simcells.v of the
# yosys models. TRELLIS_IO has a model of its own, because the yosys one compares
# T with z, which makes Verilator refuse the netlist's inout pins.
SMOKE_MODELS = ["sim/ecp5/TRELLIS_IO.sv"]
SMOKE_YOSYS_MODELS = ["simcells.v"]
RTL_SOURCES = ["rtl/c2rx_pkg.sv", "rtl/gen/*.sv", "rtl/common/*.sv", "rtl/shell/*.sv", "rtl/core/*.sv",
               "rtl/top/*.sv"]

# the flat netlist gives Verilator a few huge functions, which gcc took more
# than 45 minutes to optimize, so the functions are split small and compiled
# with little optimization
SMOKE_BUILD = ["--x-assign", "fast", "--x-initial", "fast", "--output-split", "20000", "--output-split-cfuncs", "1000",
               "-MAKEFLAGS", "OPT_FAST=-O1", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O1"]

# planted faults: the check that must catch each, and the failure it must report
FAULTS = {
    "invert-txd0": ("smoke", r"FAIL (preamble byte \d+ is|SFD is|FCS [0-9a-f]+, computed)"),
    "wrong-expected": ("smoke", r"FAIL group 0 datagram 3 differs from the model"),
    "unreset-hr-reset-n": ("four-state", r"FAIL hr_reset_n is x"),
}


class CheckError(Exception):
    pass


def expand(patterns):
    files = []
    for pattern in patterns:
        matches = sorted(glob.glob(str(ROOT / pattern)))
        if not matches:
            raise CheckError(f"missing source {pattern}")
        files += [m for m in matches if m not in files]
    return files


def run_logged(command, log, timeout, cwd=None):
    started = time.time()
    with open(log, "w") as handle:
        handle.write("$ " + " ".join(str(c) for c in command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd,
                                    env=dict(os.environ, TMPDIR="/tmp"))
        except subprocess.TimeoutExpired:
            raise CheckError(f"timed out after {timeout} s, see {log}")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} not found")
    return result.returncode, time.time() - started


def require_tools(*names):
    missing = [name for name in names if shutil.which(name) is None]
    if missing:
        raise CheckError(f"tool not found: {', '.join(missing)}")


def yosys_data():
    result = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError("yosys-config --datdir failed")
    data = Path(result.stdout.strip())
    models = [data / name for name in YOSYS_MODELS]
    missing = [str(m) for m in models if not m.exists()]
    if missing:
        raise CheckError(f"Yosys simulation models missing: {', '.join(missing)}")
    return [str(m) for m in models]


def check_netlist_age(netlist, variant):
    if not netlist.exists():
        raise CheckError(f"no netlist {netlist}, run make synth-{variant} or pass --synth")
    newer = [f for f in expand(RTL_SOURCES) if os.path.getmtime(f) > os.path.getmtime(netlist)]
    if newer:
        raise CheckError(f"netlist {netlist} is older than {os.path.relpath(newer[0], ROOT)}, "
                         f"run make synth-{variant} or pass --synth")


def synthesize(directory, variant):
    shell = directory / "synth" / "shell"
    out = directory / "synth" / variant
    directory.mkdir(parents=True, exist_ok=True)
    for step in (["flow/synth_shell.sh", str(shell)], ["flow/synth.sh", variant, str(shell), str(out)]):
        code, seconds = run_logged(step, directory / f"{Path(step[0]).stem}.log", 3600, cwd=ROOT)
        if code != 0:
            raise CheckError(f"{step[0]} failed, see {directory / Path(step[0]).stem}.log")
        print(f"netlist: {step[0]} took {seconds:.0f} s")
    return out / f"c2rx_top_{variant}.json"


def plant(text, fault):
    # one output bit inverted behind its driver
    if fault == "invert-txd0":
        driver = ".Q(rgmii_txd[0])"
        if text.count(driver) != 1:
            raise CheckError(f"fault {fault}: driver {driver} not found once in the netlist")
        text = text.replace(driver, ".Q(planted_txd0)")
        return text.replace("\nendmodule", "\n  wire planted_txd0;\n  assign rgmii_txd[0] = ~planted_txd0;\nendmodule", 1)

    # the hr_reset_n register left without its reset
    if fault == "unreset-hr-reset-n":
        match = re.search(r"\n  TRELLIS_FF(?:_UNINITIALIZED)? #\([^;]*?\.Q\(hr_reset_n\)\s*\);", text, re.S)
        if not match or text.count(".Q(hr_reset_n)") != 1:
            raise CheckError(f"fault {fault}: register driving hr_reset_n not found once in the netlist")
        cell = re.sub(r"\.LSR\([^()]*\)", ".LSR(1'h0)", match.group(0))
        if cell == match.group(0):
            raise CheckError(f"fault {fault}: the hr_reset_n register has no reset to remove")
        return text[:match.start()] + cell + text[match.end():]
    raise CheckError(f"unknown fault {fault}")


# registers that the RTL leaves to the power-up value of the device on purpose
# (the core soft-reset stretch in spi_regs, whose own reset it would start, and
# the MDC pin register, which finishes a clock pulse that a reset cuts short)
POWER_UP_CELLS = ["c:u_shell.u_regs.stretch_TRELLIS_FF_Q*", "c:u_shell.u_regs.soft_core_TRELLIS_FF_Q*",
                  "c:u_shell.u_mdio.mdc_TRELLIS_FF_Q"]
POWER_UP_COUNT = 7


def write_verilog(netlist, target, four_state, fault):
    commands = [f"read_json {netlist}", "rename c2rx_top c2rx_top_netlist"]
    if four_state:
        # the yosys model of TRELLIS_FF starts at its reset value, which would
        # hide a register without reset, so every other flip-flop is swapped
        # for a model that starts unknown
        commands += [f"select -set power_up {' '.join(POWER_UP_CELLS)} {'%u ' * (len(POWER_UP_CELLS) - 1)}"
                     "t:TRELLIS_FF %i",
                     f"select -assert-count {POWER_UP_COUNT} @power_up",
                     "chtype -map TRELLIS_FF TRELLIS_FF_UNINITIALIZED t:TRELLIS_FF @power_up %d",
                     "select -assert-count 7 w:u_shell.u_clk_reset.*_rst_n",
                     "rename -hide w:* x:* %d w:u_shell.u_clk_reset.*_rst_n %d",
                     "rename -hide c:*",
                     "techmap -autoproc -D NO_INCLUDES -map +/ecp5/common_sim.vh -map +/ecp5/ccu2c_sim.vh "
                     "t:LUT4 t:CCU2C t:TRELLIS_DPR16X4",
                     "simplemap", "opt_expr -mux_bool", "opt_clean"]
    else:
        # Verilator keeps the mux tree of every yosys LUT4 instance as separate
        # variables and gives every flip-flop instance its own trigger, which
        # made a build of half an hour and a run of minutes per simulated
        # millisecond, so the slice cells are expanded from the yosys models
        # here and each LUT becomes one table lookup
        commands += ["rename -hide w:* x:* %d", "rename -hide c:*",
                     "techmap -autoproc -D NO_INCLUDES -map +/ecp5/common_sim.vh -map +/ecp5/ccu2c_sim.vh "
                     "t:CCU2C t:TRELLIS_FF t:TRELLIS_DPR16X4",
                     f"techmap -map {ROOT / 'tb' / 'netlist' / 'lut_map.v'} t:LUT4 t:LUT2",
                     "select -assert-none t:LUT4 t:LUT2 t:CCU2C t:TRELLIS_FF t:TRELLIS_DPR16X4",
                     "opt_expr -mux_bool", "opt_clean", "splitnets"]
    commands.append(f"tee -q -o {target.with_suffix('.stat')} stat")
    commands.append(f"write_verilog -noattr {target}")
    code, seconds = run_logged(["yosys", "-q", "-p", "; ".join(commands)], target.with_suffix(".log"), 1200)
    if code != 0:
        raise CheckError(f"yosys could not write {target}, see {target.with_suffix('.log')}")
    if fault in ("invert-txd0", "unreset-hr-reset-n"):
        target.write_text(plant(target.read_text(), fault))
    return seconds


def summary_of(log, bench):
    counts = [SUMMARY.match(line) for line in log.read_text(errors="replace").splitlines()]
    counts = [m for m in counts if m and m.group(1) == bench]
    if not counts:
        return None
    return int(counts[-1].group(2)), int(counts[-1].group(3))


def newer_than(target, inputs):
    return target.exists() and all(os.path.getmtime(f) < os.path.getmtime(target) for f in inputs)


def smoke(options, netlist, directory, yosys_models):
    require_tools("verilator", "yosys")
    directory.mkdir(parents=True, exist_ok=True)

    # a wrong expected file needs no new netlist, so the clean build is used
    # when it is newer than everything it was built from
    fault = options.fault if options.fault != "wrong-expected" else None
    build = directory if options.fault != "wrong-expected" else directory.parent.parent / "clean" / "smoke"
    sources = expand(BENCH_SOURCES + MODEL_SOURCES + SMOKE_MODELS)
    sources += [model for model in yosys_models if Path(model).name in SMOKE_YOSYS_MODELS]
    binary = build / "obj" / "sim"
    if not (options.fault == "wrong-expected" and newer_than(binary, sources + [str(netlist), __file__])):
        build.mkdir(parents=True, exist_ok=True)
        seconds = write_verilog(netlist, build / "netlist.v", False, fault)
        print(f"netlist: smoke: netlist written in {seconds:.0f} s")
        variant_value = "0" if options.variant == "a" else "1"
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
                   "-Wno-MULTIDRIVEN", "--top-module", "tb_top", "--timescale", "1ns/1ps", "-Mdir",
                   str(build / "obj"), "-o", "sim", "-j", str(options.jobs), "-I" + str(ROOT / "tb" / "common"),
                   "+define+NO_INCLUDES", f"+define+NETLIST_VARIANT={variant_value}", f"-GVARIANT={variant_value}"]
        command += SMOKE_BUILD
        command += sources + [str(build / "netlist.v")]
        code, seconds = run_logged(command, build / "build.log", options.build_timeout, cwd=build)
        if code != 0:
            raise CheckError(f"Verilator build failed, see {build / 'build.log'}")
        print(f"netlist: smoke: Verilator build took {seconds:.0f} s")
    else:
        print(f"netlist: smoke: reusing {binary}")

    case = directory / "case"
    if case.exists():
        shutil.rmtree(case)
    smoke_case = SMOKE_CASES[options.variant]
    command = [sys.executable, "-m", "model.gen_vectors", "--top", str(smoke_case), "--out", str(case)]
    code, seconds = run_logged(command, directory / "generate.log", 1200, cwd=ROOT)
    if code != 0:
        raise CheckError(f"case generator failed, see {directory / 'generate.log'}")
    print(f"netlist: smoke: {smoke_case.name} generated in {seconds:.0f} s")

    log = directory / "run.log"
    command = [str(binary), f"+case={case}", "+rwds_lag_ps=2500"]
    if options.fault == "wrong-expected":
        command.append("+flip_expected")
    code, seconds = run_logged(command, log, options.run_timeout)
    counts = summary_of(log, f"top_{options.variant}")
    print(f"netlist: smoke: simulation took {seconds:.0f} s")
    if counts is None:
        raise CheckError(f"no summary line (exit {code}), see {log}")
    passed, failed = counts
    good = code == 0 and failed == 0 and passed > 0
    return good, f"{passed} passed, {failed} failed, exit {code}, see {log}"


def four_state(options, netlist, directory, yosys_models):
    require_tools("iverilog", "vvp", "yosys")
    directory.mkdir(parents=True, exist_ok=True)
    seconds = write_verilog(netlist, directory / "netlist.v", True, options.fault)
    print(f"netlist: four-state: netlist written in {seconds:.0f} s")

    command = ["iverilog", "-g2012", "-DNO_INCLUDES", "-DNETLIST_UNKNOWN_START", "-s", "tb_four_state",
               "-o", str(directory / "sim.vvp")]
    command += expand(["tb/netlist/tb_four_state.sv", "tb/netlist/TRELLIS_FF_UNINITIALIZED.sv"] + MODEL_SOURCES)
    command += [str(directory / "netlist.v")] + yosys_models
    code, seconds = run_logged(command, directory / "build.log", options.build_timeout, cwd=directory)
    if code != 0:
        raise CheckError(f"Icarus build failed, see {directory / 'build.log'}")
    print(f"netlist: four-state: Icarus build took {seconds:.0f} s")

    log = directory / "run.log"
    command = ["vvp", "-n", str(directory / "sim.vvp"), f"+run_us={options.run_us}"]
    code, seconds = run_logged(command, log, options.run_timeout)
    counts = summary_of(log, "four_state")
    print(f"netlist: four-state: simulation of {options.run_us} us took {seconds:.0f} s")
    if counts is None:
        raise CheckError(f"no summary line (exit {code}), see {log}")
    passed, failed = counts
    good = code == 0 and failed == 0 and passed > 0
    return good, f"{passed} passed, {failed} failed, exit {code}, see {log}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("checks", nargs="*", help="smoke, four-state or both (default)")
    parser.add_argument("--variant", choices=("a", "b"), default="a", help="variant of the netlist")
    parser.add_argument("--netlist", type=Path, help="Yosys JSON, build/synth/<variant>/c2rx_top_<variant>.json "
                        "(make synth-a or synth-b) by default")
    parser.add_argument("--synth", action="store_true", help="synthesize the variant into the build folder first")
    parser.add_argument("--allow-stale", action="store_true",
                        help="run on a netlist older than the RTL, which then counts as one more failure")
    parser.add_argument("--build", type=Path, default=BUILD, help="build folder, build/netlist by default")
    parser.add_argument("--jobs", type=int, default=1, help="Verilator build jobs")
    parser.add_argument("--run-us", type=int, default=20, help="four-state run length after the reset pin, in us")
    parser.add_argument("--build-timeout", type=int, default=2700)
    parser.add_argument("--run-timeout", type=int, default=3600)
    parser.add_argument("--fault", choices=sorted(FAULTS), help="plant a fault that the check must catch")
    parser.add_argument("--expect-fail", action="store_true",
                        help="with --fault: pass only if the check fails on the planted fault")
    options = parser.parse_args()

    if options.expect_fail and not options.fault:
        parser.error("--expect-fail needs --fault")
    unknown = [c for c in options.checks if c not in ("smoke", "four-state")]
    if unknown:
        parser.error(f"unknown check {', '.join(unknown)}")
    checks = options.checks or ["smoke", "four-state"]
    if options.fault:
        checks = [FAULTS[options.fault][0]]
    if options.netlist is None:
        options.netlist = ROOT / "build" / "synth" / options.variant / f"c2rx_top_{options.variant}.json"
    directory = options.build.resolve() / options.variant / (options.fault or "clean")

    results = []
    try:
        require_tools("yosys", "yosys-config")
        yosys_models = yosys_data()
        netlist = synthesize(directory, options.variant) if options.synth else options.netlist.resolve()
        if not options.synth:
            try:
                check_netlist_age(netlist, options.variant)
            except CheckError as error:
                if not options.allow_stale or not netlist.exists():
                    raise
                print(f"FAIL  stale      {error}")
                results.append(False)
    except CheckError as error:
        print(f"ERROR netlist: {error}")
        print("netlist: 0 passed, 1 failed")
        return 1

    for check in checks:
        started = time.time()
        try:
            runner = smoke if check == "smoke" else four_state
            good, detail = runner(options, netlist, directory / check, yosys_models)
            status = "PASS" if good else "FAIL"
        except CheckError as error:
            good, status, detail = False, "ERROR", str(error)
        if options.expect_fail and status != "ERROR":
            # the planted fault must be the reason for the failure
            log = (directory / check / "run.log").read_text(errors="replace")
            caught = not good and re.search(FAULTS[options.fault][1], log) is not None
            status = "PASS" if caught else "FAIL"
            detail += f"; planted fault {options.fault} {'caught' if caught else 'not caught'}"
        results.append(status == "PASS")
        print(f"{status:5s} {check:10s} {detail} ({time.time() - started:.0f} s)")

    print(f"netlist: {sum(results)} passed, {len(results) - sum(results)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
