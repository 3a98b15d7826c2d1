#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import threading

DEVICE = ["--85k", "--package", "CABGA554", "--speed", "8"]
FLOW = os.path.dirname(os.path.abspath(__file__))
HARD_TYPES = ("DP16KD", "MULT18X18D")

# the heap placer keeps cells inside their regions while it spreads and
# stops with an error on a region that it cannot fill; the static placer
# ignores regions until it legalises and then loops without end on such a
# region, so it is not used here
PLACER = "heap"

# a nearly full region kept both placers busy for over half an hour, so
# every run has a time limit and a run that reaches it fails
TIMEOUT = 3600
SYNTH_LOCKS = {}

# out-of-context targets are a third above each clock, and the MAC's are
# rounded up to the 167 MHz of the plan
STATED = {125.0: 167.0}

# clocks that drive only I/O cell registers, whose data comes from another
# clock. nextpnr reports no interior path for them, their timing is that of the
# I/O budgets, and they pass without a figure only while nextpnr says so.
IO_CELLS_ONLY = {
    "u_shell.eth_clk90": "TXC output cell only",
    "spi_sck": "MISO output register only",
}


def target(nominal):
    return round(max(nominal * 4 / 3, STATED.get(nominal, 0.0)), 3)


# core units: synthesis top, the prefix that turns its cell names into those
# of the full design, nominal clocks; each unit is the scope of its own box
CORE = {}
CORE["decoder0"] = dict(top="ldpc_decoder", variants="a",
                        rename={"": "u_core.g_decoder[0].u_decoder."}, clocks={"clk": 90.0})
CORE["decoder1"] = dict(top="ldpc_decoder", variants="a",
                        rename={"": "u_core.g_decoder[1].u_decoder."}, clocks={"clk": 90.0})
for slice_number in range(6):
    CORE[f"slice{slice_number}"] = dict(
        top="ooc_slice", variants="ab", parameters={"SLICE": slice_number},
        rename={"u_deinterleaver.": f"u_core.g_slice[{slice_number}].u_deinterleaver.",
                "u_demap.": f"u_core.g_slice[{slice_number}].u_demap.",
                "u_frame_in.": f"u_core.g_parser[{slice_number}].u_frame_in.",
                "u_parser.": f"u_core.g_parser[{slice_number}].u_parser."},
        clocks={"clk": 100.0, "dec_clk": 90.0})
CORE["merger"] = dict(top="merger", variants="ab",
                      rename={"": "u_core.u_merger."}, clocks={"clk": 100.0})

CORE_SOURCES = ["flow/ecp5_blackbox.sv", "rtl/c2rx_pkg.sv", "rtl/gen/*.sv", "rtl/common/*.sv",
                "rtl/core/*.sv", "flow/ooc_units.sv"]


def expand(patterns, skip=()):
    files = []
    for pattern in patterns:
        found = sorted(glob.glob(pattern))
        if not found:
            raise SystemExit(f"ooc: no file matches {pattern}")
        files += [path for path in found if os.path.basename(path) not in skip]
    return files


def run(command, log, environment=None, timeout=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                env=dict(os.environ, TMPDIR="/tmp", **(environment or {})))
    return result.returncode


def yosys(script, folder, name, inputs, output):
    # a netlist is made again only when its script or an input has changed
    hasher = hashlib.sha256(script.encode())
    for path in sorted(inputs):
        hasher.update(path.encode() + open(path, "rb").read())
    stamp = os.path.join(folder, f".{name}.stamp")
    if os.path.exists(output) and os.path.exists(stamp) and open(stamp).read() == hasher.hexdigest():
        return
    log = os.path.join(folder, f"{name}.log")
    if run(["yosys", "-q", "-l", os.path.join(folder, f"{name}_full.log"), "-p", script], log) != 0:
        raise RuntimeError(f"yosys failed, see {log}")
    open(stamp, "w").write(hasher.hexdigest())


def hard_cells(netlist, listing):
    # block RAMs and multipliers of the whole design, for floorplan.py's site choice
    design = json.load(open(netlist))
    tops = [module for module in design["modules"].values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise SystemExit(f"ooc: {netlist} has {len(tops)} top modules")
    cells = sorted((name, cell["type"]) for name, cell in tops[0]["cells"].items() if cell["type"] in HARD_TYPES)
    with open(listing, "w") as handle:
        handle.write(f"# block RAMs and multipliers of {netlist}\n")
        for name, kind in cells:
            handle.write(f"{name}\t{kind}\n")
    return listing


def rename_cells(netlist, rename):
    # only cell names change, so that the ports and clock nets keep theirs
    design = json.load(open(netlist))
    for module in design["modules"].values():
        if not module.get("attributes", {}).get("top"):
            continue
        cells = {}
        for name, cell in module["cells"].items():
            for prefix, replacement in rename.items():
                if name.startswith(prefix):
                    name = replacement + name[len(prefix):]
                    break
            cells[name] = cell
        module["cells"] = cells
    json.dump(design, open(netlist, "w"))


def synth_core(unit, variant, work):
    spec = CORE[unit]
    top = spec["top"]
    parameters = dict(spec.get("parameters", {}))
    if top != "ldpc_decoder":
        parameters["VARIANT"] = "ab".index(variant)
    options = " ".join(f"-G {key}={value}" for key, value in parameters.items())
    # the two decoders share one netlist
    key = "_".join([top, *(f"{name}{value}" for name, value in sorted(parameters.items()))])
    folder = os.path.join(work, "synth", key)
    os.makedirs(folder, exist_ok=True)
    files = expand(CORE_SOURCES, skip=("c2rx_core.sv",))
    raw = os.path.join(folder, f"{top}.json")
    with SYNTH_LOCKS.setdefault(key, threading.Lock()):
        yosys(f"read_verilog -lib +/ecp5/cells_bb.v; read_slang {' '.join(files)} {options} --top {top}; "
              f"synth_ecp5 -nowidelut -top {top} -run begin:coarse; proc; techmap -map flow/compare_map.v; "
              f"synth_ecp5 -nowidelut -top {top} -run coarse:; tee -q -o {folder}/stat.txt stat; "
              f"write_json {raw}", folder, "synth", files + ["flow/compare_map.v"], raw)
    netlist = os.path.join(work, f"{unit}_{variant}", f"{unit}.json")
    os.makedirs(os.path.dirname(netlist), exist_ok=True)
    shutil.copyfile(raw, netlist)
    rename_cells(netlist, spec["rename"])
    return netlist


def synth_shell(shell, work):
    # the shell netlist of the full flow joined with a core stand-in, as flow/synth.sh joins the real core
    folder = os.path.join(work, "synth", "shell")
    os.makedirs(folder, exist_ok=True)
    standin = os.path.join(folder, "standin.json")
    yosys(f"read_slang rtl/c2rx_pkg.sv flow/ooc_standins.sv --top c2rx_core; "
          f"synth_ecp5 -nowidelut -noflatten -top c2rx_core; flatten; select c2rx_core; "
          f"write_json -selected {standin}", folder, "standin", ["rtl/c2rx_pkg.sv", "flow/ooc_standins.sv"], standin)
    top = open("rtl/top/c2rx_top.sv").read()
    top = top.replace("c2rx_core #(.VARIANT(VARIANT)) u_core", "c2rx_core u_core")
    open(os.path.join(folder, "c2rx_top_netlist.sv"), "w").write(top)
    netlist = os.path.join(folder, "c2rx_shell_only.json")
    yosys(f"read_verilog -lib +/ecp5/cells_sim.v +/ecp5/cells_bb.v; read_json {shell}; "
          f"read_json {folder}/standin.json; read_slang rtl/c2rx_pkg.sv {folder}/c2rx_top_netlist.sv --top c2rx_top; "
          f"hierarchy -top c2rx_top; flatten; tee -q -o {folder}/stat.txt stat; select c2rx_top; "
          f"write_json -selected {netlist}", folder, "join", [shell, standin, "rtl/top/c2rx_top.sv"], netlist)
    return netlist


def lpf_clocks(lpf):
    clocks = {}
    for line in open(lpf):
        found = re.match(r'\s*FREQUENCY\s+PORT\s+"([^"]+)"\s+([\d.]+)\s*MHz\s*;', line)
        if found:
            clocks[found.group(1)] = float(found.group(2))
        elif line.strip().startswith("FREQUENCY"):
            raise SystemExit(f"ooc: {lpf}: cannot read {line.strip()}")
    if not clocks:
        raise SystemExit(f"ooc: {lpf} has no FREQUENCY PORT line")
    return clocks


def clock_script(path, clocks, targets, plls):
    # nextpnr pre-pack script: every clock at its target, PLL outputs from the
    # FREQUENCY_PIN attributes of their cells. Each target is written out with
    # whether its net reaches more than PLL inputs, because only such a net
    # gets a figure in the report.
    lines = ["import json", "targets = {}"]
    for net, nominal in clocks.items():
        lines.append(f"ctx.addClock({net!r}, {target(nominal)})")
        lines.append(f"targets[{net!r}] = [{nominal}, {target(nominal)}]")
    if plls:
        lines += [
            "for name, cell in ctx.cells:",
            "    if cell.type != 'EHXPLLL':",
            "        continue",
            "    for port in ('CLKOP', 'CLKOS', 'CLKOS2', 'CLKOS3'):",
            "        net = cell.ports[port].net if port in cell.ports else None",
            "        if net is None or net.name in targets:",
            "            continue",
            "        key = 'FREQUENCY_PIN_' + port",
            "        if key not in cell.attrs:",
            "            raise RuntimeError(f'PLL {name} gives no {key} for {net.name}')",
            "        nominal = float(str(cell.attrs[key]).strip('\"'))",
            f"        goal = round(max(nominal * 4 / 3, {STATED!r}.get(nominal, 0.0)), 3)",
            "        ctx.addClock(net.name, goal)",
            "        targets[net.name] = [nominal, goal]",
        ]
    lines += [
        "for net in list(targets):",
        "    users = []",
        "    for user in ctx.nets[net].users:",
        "        if user.cell is not None:",
        "            users.append(user.cell.type)",
        "    targets[net].append(any(kind != 'EHXPLLL' for kind in users))",
        f"json.dump(targets, open({targets!r}, 'w'))",
    ]
    open(path, "w").write("\n".join(lines) + "\n")


def place(name, netlist, folder, seed, scope, hard, clocks, plls=False, lpf=None, box=None, regions=True,
          variant="a", count=None):
    os.makedirs(folder, exist_ok=True)
    script = os.path.join(folder, "clocks.py")
    targets = os.path.join(folder, "targets.json")
    clock_script(script, clocks, targets, plls)
    report = os.path.join(folder, "report.json")
    for stale in (report, targets):
        if os.path.exists(stale):
            os.remove(stale)
    command = ["nextpnr-ecp5", *DEVICE, "--json", netlist, "--placer", PLACER, "--seed", str(seed),
               "--pre-pack", script, "--report", report, "--detailed-timing-report", "--timing-allow-fail",
               "--log", os.path.join(folder, "pnr.log")]
    # the region hook also locks the block RAMs and multipliers to their sites in
    # the full design, so without it they are placed freely as well
    if regions:
        command += ["--pre-place", os.path.join(FLOW, "ooc_region.py"),
                    "--pre-route", os.path.join(FLOW, "ooc_check.py")]
    environment = {"OOC_SCOPE": scope, "OOC_HARD_CELLS": hard, "OOC_VARIANT": variant}
    if box:
        environment["OOC_BOX"] = box
    if count:
        environment["OOC_COUNT"] = count
        if os.path.exists(count):
            os.remove(count)
    if lpf:
        command += ["--lpf", lpf, "--post-route", os.path.join(FLOW, "io_delays.py")]
        environment["IO_DELAYS"] = os.path.join(folder, "io_delays.txt")
    else:
        command.append("--out-of-context")
    try:
        code = run(command, os.path.join(folder, "pnr.out"), environment, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        return name, seed, None, f"nextpnr ran past {TIMEOUT} s"
    if count:
        if not os.path.exists(count):
            return name, seed, None, f"nextpnr wrote no counts ({failure(folder)})"
        return name, seed, json.load(open(count)), None
    if code != 0:
        return name, seed, None, f"nextpnr failed ({failure(folder)})"
    if not os.path.exists(report) or not os.path.exists(targets):
        return name, seed, None, "nextpnr wrote no report"
    quiet = [clock_net(found) for found in re.findall(r"Clock '([^']+)' has no interior paths",
                                                       open(os.path.join(folder, "pnr.log")).read())]
    return name, seed, (json.load(open(report)), json.load(open(targets)), quiet), None


def failure(folder):
    text = open(os.path.join(folder, "pnr.out")).read()
    errors = [line.strip() for line in text.splitlines() if re.search(r"ERROR: |Error: ", line)]
    return errors[0][:300] if errors else "exit code without an error line"



def clock_net(clock):
    # a promoted clock is renamed, and so is the input net of a bidirectional pin
    return re.sub(r"^(posedge |negedge )?(\$glbnet\$)?|\$TRELLIS_IO_IN$", "", clock)


def critical(report):
    # the instance at the end of each clock's worst path, and its routing share
    paths = {}
    for entry in report.get("critical_paths", []):
        if clock_net(entry["from"]) != clock_net(entry["to"]) or not entry["path"]:
            continue
        end = entry["path"][-1]["to"]["cell"]
        found = re.match(r"(?:u_core\.|u_shell\.)?((?:g_\w+\[\d+\]\.)?u_\w+)", end)
        total = sum(step["delay"] for step in entry["path"])
        routing = sum(step["delay"] for step in entry["path"] if step["type"] == "routing")
        paths[clock_net(entry["from"])] = f"{found.group(1) if found else end}, {routing:.1f} of {total:.1f} ns routing"
    return paths


def verdicts(name, seed, result):
    report, targets, *rest = result
    quiet = set(rest[0]) if rest else set()
    rows, misses = [], 0
    achieved = {}
    for clock, entry in report.get("fmax", {}).items():
        achieved[clock_net(clock)] = entry["achieved"]
    paths = critical(report)
    for net, mhz in achieved.items():
        if net not in targets:
            rows.append((name, net, seed, mhz, None, "no target"))
            misses += 1
    for net, (nominal, goal, clocks_logic) in sorted(targets.items()):
        if net not in achieved:
            if not clocks_logic:
                continue
            if net in IO_CELLS_ONLY and net in quiet:
                rows.append((name, net, seed, None, goal, "no interior path", IO_CELLS_ONLY[net]))
                continue
            rows.append((name, net, seed, None, goal, "no figure"))
            misses += 1
            continue
        status = "met" if achieved[net] >= goal else "MISSED"
        misses += status != "met"
        rows.append((name, net, seed, achieved[net], goal, status, paths.get(net, "")))
    if not rows:
        rows.append((name, "-", seed, None, None, "no clock in the report"))
        misses += 1
    return rows, misses


IO_TYPES = ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DELAYG", "DCCA")
FABRIC_TYPES = ("TRELLIS_FF", "TRELLIS_COMB", "TRELLIS_RAMW", "DP16KD")


def io_paths(path):
    # the longest routed net between an I/O cell and the fabric of each shell unit
    sys.path.insert(0, FLOW)
    from ooc_floorplan import load_floorplan
    unit_of = load_floorplan(None)["unit_of"]
    lines = open(path).read().splitlines()
    if not lines or not lines[-1].startswith("end\t") or int(lines[-1].split("\t")[1]) != len(lines) - 2:
        raise SystemExit(f"ooc: {path} is cut off")
    worst = {}
    for line in lines[1:-1]:
        fields = line.split("\t")
        if len(fields) != 9 or fields[0] != "io":
            raise SystemExit(f"ooc: {path}: cannot read {line}")
        _, net, driver, driver_type, _, sink, sink_type, _, delay = fields
        if driver_type in IO_TYPES and sink_type in FABRIC_TYPES:
            key = (unit_of(sink), "in")
        elif driver_type in FABRIC_TYPES and sink_type in IO_TYPES and sink_type != "DCCA":
            key = (unit_of(driver), "out")
        else:
            continue
        if key not in worst or float(delay) > worst[key][0]:
            worst[key] = (float(delay), net)
    return worst


def block_ram_reads(report, netlist, targets):
    # the latest arrival at a flip-flop behind each shell block RAM read port and
    # the margin left at its clock's target. nextpnr's net timings give arrival
    # from the clock edge, clock to output included, and flip-flop inputs have
    # no setup time in its model.
    if "detailed_net_timings" not in report:
        raise SystemExit("ooc: the nextpnr report has no net timings")
    design = json.load(open(netlist))
    tops = [module for module in design["modules"].values() if module.get("attributes", {}).get("top")]
    memories = {name: cell["parameters"] for name, cell in tops[0]["cells"].items() if cell["type"] == "DP16KD"}
    kinds = {name: cell["type"] for name, cell in tops[0]["cells"].items()}
    worst = {}
    for entry in report["detailed_net_timings"]:
        name, port = entry["driver"], entry["port"]
        if name not in memories or not port.startswith("DO"):
            continue
        clock = clock_net(entry["event"].split(" ")[-1])
        if clock not in targets:
            raise SystemExit(f"ooc: block RAM {name} reads on {clock}, which has no target")
        period = 1000.0 / targets[clock][1]
        mode = memories[name].get(f"REGMODE_{port[2]}", "NOREG")
        for endpoint in entry["endpoints"]:
            arrival = max(endpoint["delay"])
            flop = kinds.get(endpoint["cell"]) == "TRELLIS_FF"
            key = (name, port[:3])
            if key not in worst or arrival > worst[key][0]:
                worst[key] = (arrival, clock, period, mode, endpoint["cell"], flop)
    if not worst:
        raise SystemExit("ooc: no block RAM read port in the net timings")
    for name in memories:
        if not any(key[0] == name for key in worst):
            worst[(name, "DO")] = None
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/ooc")
    parser.add_argument("--only", nargs="*", help="core units and shell")
    parser.add_argument("--variants", default="ab")
    parser.add_argument("--seeds", nargs="+", type=int, default=[1, 2])
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--netlist-a", default="build/synth/a/c2rx_top_a.json")
    parser.add_argument("--netlist-b", default="build/synth/b/c2rx_top_b.json")
    parser.add_argument("--shell", default="build/synth/shell/c2rx_shell.json")
    parser.add_argument("--lpf", default="constraints/c2rx.lpf")
    parser.add_argument("--box", help="replaces the region of the one unit run, x0,y0,x1,y1")
    parser.add_argument("--no-shell-regions", action="store_true",
                        help="places the shell-only build anywhere on the die, in the folder shell_anywhere")
    parser.add_argument("--timeout", type=int, default=TIMEOUT, help="seconds for each nextpnr run")
    parser.add_argument("--count", help="writes the packed counts and locked sites of every unit to this file "
                        "for flow/ooc_boxes.py, instead of placing")
    arguments = parser.parse_args()
    globals()["TIMEOUT"] = arguments.timeout

    names = arguments.only or [*CORE, "shell"]
    unknown = [name for name in names if name not in CORE and name != "shell"]
    if unknown:
        raise SystemExit(f"ooc: unknown unit {unknown[0]}")
    if arguments.box and len(names) != 1:
        raise SystemExit("ooc: --box needs exactly one unit")
    work = arguments.work
    os.makedirs(work, exist_ok=True)
    hard = {}
    for variant in arguments.variants:
        netlist = getattr(arguments, f"netlist_{variant}")
        if not os.path.exists(netlist):
            raise SystemExit(f"ooc: {netlist} is missing; it gives the block RAM sites of the full design")
        hard[variant] = hard_cells(netlist, os.path.join(work, f"hard_cells_{variant}.txt"))

    shell_folder = os.path.join(work, "shell_anywhere" if arguments.no_shell_regions else "shell_a")
    jobs = [(name, variant) for name in names if name in CORE
            for variant in CORE[name]["variants"] if variant in arguments.variants]
    rows, misses, io, reads, counts, fills = [], 0, {}, {}, {}, []
    shell_netlist = None
    seeds = [arguments.seeds[0]] if arguments.count else arguments.seeds
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        synthesis = {pool.submit(synth_core, name, variant, work): (name, variant) for name, variant in jobs}
        if "shell" in names:
            synthesis[pool.submit(synth_shell, arguments.shell, work)] = ("shell", "a")
        placements = []
        for future in concurrent.futures.as_completed(synthesis):
            name, variant = synthesis[future]
            label = name if name == "shell" else f"{name} {variant.upper()}"
            try:
                netlist = future.result()
            except RuntimeError as error:
                rows.append((label, "-", "-", None, None, f"synthesis failed: {error}"))
                misses += 1
                continue
            for seed in seeds:
                folder = os.path.join(work, f"{name}_{variant}", f"seed{seed}")
                if name == "shell":
                    shell_netlist = netlist
                    folder = os.path.join(shell_folder, f"seed{seed}")
                count = os.path.join(work, f"{name}_{variant}", "count.json") if arguments.count else None
                if name == "shell":
                    placements.append(pool.submit(place, label, netlist, folder, seed, "shell", hard["a"],
                                                  lpf_clocks(arguments.lpf), plls=True, lpf=arguments.lpf,
                                                  regions=not arguments.no_shell_regions, count=count))
                else:
                    placements.append(pool.submit(place, label, netlist, folder, seed, name, hard[variant],
                                                  CORE[name]["clocks"], box=arguments.box, variant=variant,
                                                  count=count))
        for future in concurrent.futures.as_completed(placements):
            label, seed, result, error = future.result()
            if error:
                rows.append((label, "-", seed, None, None, error))
                misses += 1
                continue
            if arguments.count:
                counts[label] = result
                continue
            log = open(os.path.join(shell_folder if label == "shell" else
                                    os.path.join(work, "_".join(label.lower().split())), f"seed{seed}", "pnr.out")).read()
            fills += [f"{label:12s} seed {seed}  {line}" for line in re.findall(r"^ooc region \w+ \d.*$", log, re.MULTILINE)]
            found, missed = verdicts(label, seed, result)
            rows += found
            misses += missed
            if label == "shell":
                io[seed] = io_paths(os.path.join(shell_folder, f"seed{seed}", "io_delays.txt"))
                reads[seed] = block_ram_reads(result[0], shell_netlist, result[1])

    if arguments.count:
        for label, _, seed, _, _, error in rows:
            print(f"ooc: {label} seed {seed}: {error}")
        if rows:
            raise SystemExit(f"ooc: {len(rows)} units were not counted")
        with open(arguments.count, "w") as handle:
            json.dump(counts, handle, indent=1, sort_keys=True)
        print(f"ooc: counts of {len(counts)} runs written to {arguments.count}")
        return

    lines = [f"{'unit':12s} {'clock':34s} {'seed':>4s} {'fmax':>8s} {'target':>8s}  result"]
    for label, clock, seed, mhz, goal, status, *path in sorted(rows, key=lambda row: [str(field) for field in row[:3]]):
        shown = f"{mhz:8.2f}" if mhz is not None else f"{'-':>8s}"
        wanted = f"{goal:8.2f}" if goal is not None else f"{'-':>8s}"
        ending = f"  ({path[0]})" if path and path[0] else ""
        lines.append(f"{label:12s} {clock:34s} {seed!s:>4s} {shown} {wanted}  {status}{ending}")
    lines += sorted(fills)
    for seed, worst in sorted(io.items()):
        lines.append(f"shell seed {seed}: longest routed net between an I/O cell and each region (ns)")
        for (unit, direction), (delay, net) in sorted(worst.items(), key=lambda item: str(item[0])):
            lines.append(f"  {unit!s:10s} {direction:4s} {delay:6.2f}  {net}")
    for seed, worst in sorted(reads.items()):
        lines.append(f"shell seed {seed}: latest arrival behind each block RAM read port (ns)")
        for (name, port), row in sorted(worst.items()):
            if row is None:
                lines.append(f"  {name} no read path in nextpnr's net timings")
                continue
            arrival, clock, period, mode, sink, flop = row
            margin = f"margin {period - arrival:5.2f}" if flop else "into logic"
            lines.append(f"  {name} {port} {mode:6s} {arrival:5.2f} of {period:5.2f} ({clock}), {margin}  {sink}")
    summary = "\n".join(lines)
    open(os.path.join(work, "summary.txt"), "w").write(summary + "\n")
    print(summary)
    print(f"ooc: {misses} clocks or runs missed" if misses else "ooc: every clock met")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
