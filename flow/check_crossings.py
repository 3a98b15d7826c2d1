#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict


class InputError(Exception):
    pass


# nextpnr SDF: cell figures by cell type

def read_sdf(path):
    cell_pattern = re.compile(r'\(CELLTYPE\s+"([^"]+)"\)')
    path_pattern = re.compile(r'\(IOPATH\s+(\S+)\s+(\S+)\s+\((-?\d+):-?\d+:(-?\d+)\)')
    check_pattern = re.compile(r'\(SETUPHOLD\s+\(\w+\s+(\S+)\)\s+\(\w+\s+(\S+)\)\s+'
                               r'\(-?\d+:-?\d+:(-?\d+)\)\s+\(-?\d+:-?\d+:(-?\d+)\)\)')
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if "(DELAYFILE" not in text:
        raise InputError(f"{path}: not an SDF file")
    if not re.search(r"\(TIMESCALE\s+1\s*ps\)", text):
        raise InputError(f"{path}: timescale is not 1 ps")
    paths = defaultdict(dict)
    checks = defaultdict(lambda: [0.0, 0.0])
    for block in re.split(r"\(CELL\s", text)[1:]:
        match = cell_pattern.search(block)
        if match is None:
            raise InputError(f"{path}: cell without CELLTYPE")
        kind = match.group(1)
        for source, sink, low, high in path_pattern.findall(block):
            entry = paths[kind].setdefault((source, sink), [int(low) / 1000, int(high) / 1000])
            entry[0] = min(entry[0], int(low) / 1000)
            entry[1] = max(entry[1], int(high) / 1000)
        # SETUPHOLD gives setup, then hold
        for _, _, setup, hold in check_pattern.findall(block):
            entry = checks[kind]
            entry[0] = max(entry[0], int(setup) / 1000)
            entry[1] = max(entry[1], int(hold) / 1000)
    return paths, checks


class CellFigures:
    def __init__(self, path):
        self.paths, self.checks = read_sdf(path)
        luts = [pair for (source, sink), pair in self.paths.get("TRELLIS_COMB", {}).items()]
        if not luts or "TRELLIS_FF" not in self.checks or ("CLK", "Q") not in self.paths.get("TRELLIS_FF", {}):
            raise InputError(f"{path}: no LUT, flip-flop or clock-to-Q figures")
        self.lut_min = min(pair[0] for pair in luts)
        self.lut_max = max(pair[1] for pair in luts)
        self.register_min = self.paths["TRELLIS_FF"][("CLK", "Q")][0]

    def clock_to_out(self, kind):
        # LUT RAM is read asynchronously, so its data path starts at the read address
        if kind == "TRELLIS_COMB":
            return 0.0, 0.0
        rows = [pair for (source, sink), pair in self.paths.get(kind, {}).items() if source.startswith("CLK")]
        if not rows:
            raise InputError(f"no clock-to-output figure for {kind} in the SDF")
        return min(pair[0] for pair in rows), max(pair[1] for pair in rows)

    def clear_to_out(self, kind):
        # nextpnr writes no LSR-to-Q arc for TRELLIS_FF, so the clock-to-Q figure stands in
        rows = [pair for (source, sink), pair in self.paths.get(kind, {}).items() if source == "LSR"]
        if rows:
            return max(pair[1] for pair in rows), False
        return self.clock_to_out(kind)[1], True

    def setup_hold(self, kind):
        if kind not in self.checks:
            raise InputError(f"no setup and hold figures for {kind} in the SDF")
        return self.checks[kind]


# crossing table

def read_table(path):
    clocks, rows, entries = [], [], []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            if fields[0] == "clock" and len(fields) == 4:
                clocks.append((fields[1], re.compile(fields[2]), float(fields[3])))
            elif fields[0] == "crossing" and len(fields) in (5, 6):
                if fields[2] not in STRUCTURES:
                    raise ValueError(f"unknown structure {fields[2]}")
                budget = float(fields[5]) if len(fields) == 6 else None
                rows.append({"line": number, "instance": fields[1], "pattern": re.compile(fields[1] + r"(?=[._\[$]|$)"),
                             "structure": fields[2], "from": fields[3], "to": fields[4], "budget": budget,
                             "used": 0})
            elif fields[0] == "reset_entry" and len(fields) == 3:
                re.compile(fields[1])
                entries.append({"line": number, "instance": fields[1], "file": fields[2], "used": 0})
            else:
                raise ValueError("unknown record")
        except (ValueError, re.error) as error:
            raise InputError(f"{path}:{number}: {error}")
    if not clocks or not rows:
        raise InputError(f"{path}: no clocks or no crossings")
    return clocks, rows, entries


# structure rules: where a clock-to-clock connection may land and through how many LUTs

def under(name, row, *registers):
    # a cell of the row's instance, or of one of the named registers inside it
    match = row["pattern"].match(name)
    if match is None:
        return False
    rest = name[match.end():]
    if not registers:
        return True
    return rest.startswith(".") and any(rest[1:].startswith(register) for register in registers)


def synchronizer(line, row, *registers):
    if not under(line["sink"], row, *registers):
        return None
    if line["sink_port"] not in ("DI", "M") or line["levels_max"] > 0:
        return "logic or an enable ahead of the first synchronizer stage"
    return "ok"


def rule_sync_bits(line, row):
    return synchronizer(line, row, "meta")


def rule_inner_sync(line, row):
    return synchronizer(line, row, "u_sync.meta")


def rule_handshake(line, row):
    found = synchronizer(line, row, "u_req.meta", "u_ack.meta")
    if found is not None:
        return found
    if under(line["source"], row, "held"):
        # the destination takes the held value behind its own enable
        return "ok" if line["levels_max"] <= 1 and line["sink_port"] in ("DI", "M", "CE") else "held value through logic"
    return None


def rule_async_fifo(line, row):
    found = synchronizer(line, row, "u_wgray.meta", "u_rgray.meta")
    if found is not None:
        return found
    if under(line["source"], row, "memory") and line["source_type"] == "TRELLIS_COMB":
        return "ok" if under(line["sink"], row) else "memory read outside the FIFO"
    return None


def rule_reset(line, row):
    # the second stage of a reset_sync takes its name from the reset net it drives,
    # so the stage is found by its source file, and the row names the domains only
    if line["sink_port"] != "LSR" or line["sink_file"] != "reset_sync.sv":
        return None
    return "ok" if line["levels_max"] <= 1 else "reset assertion through more than one LUT"


def rule_held(line, row):
    # a value held still by a request and acknowledge pair, decoded on the far side
    return "ok" if under(line["source"], row) else None


def rule_phase(line, row):
    if not under(line["sink"], row) and not under(line["source"], row):
        return None
    return "ok"


STRUCTURES = {
    "sync_bits": rule_sync_bits,
    "gray_sync": rule_inner_sync,
    "pulse_sync": rule_inner_sync,
    "handshake_sync": rule_handshake,
    "async_fifo": rule_async_fifo,
    "reset": rule_reset,
    "held": rule_held,
    "phase": rule_phase,
}


# dump

def read_dump(path):
    clocks, crossings, holds, launches, cleared = {}, [], [], [], []
    roots = defaultdict(set)
    clear_count = 0
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    body = [(number, line) for number, line in enumerate(lines, 1) if not line.startswith("#")]
    if not body or body[0][1] != "format\tcrossings\t3":
        raise InputError(f"{path}: not a crossings dump")
    if not body[-1][1].startswith("end\t"):
        raise InputError(f"{path}: no end record, the dump was cut off")
    for number, line in body[1:-1]:
        fields = line.split("\t")
        try:
            if fields[0] == "clock" and len(fields) == 4:
                clocks[fields[1]] = (float(fields[2]), float(fields[3]))
            elif fields[0] == "cross" and len(fields) == 15:
                crossings.append({
                    "source": fields[1], "source_type": fields[2], "source_port": fields[3],
                    "source_clock": fields[4], "sink": fields[5], "sink_type": fields[6], "sink_port": fields[7],
                    "sink_clock": fields[8], "route_min": float(fields[9]), "route_max": float(fields[10]),
                    "levels_min": int(fields[11]), "levels_max": int(fields[12]),
                    "source_file": fields[13], "sink_file": fields[14]})
            elif fields[0] == "hold" and len(fields) == 8:
                holds.append({"sink": fields[1], "sink_type": fields[2], "sink_port": fields[3], "clock": fields[4],
                              "route_min": float(fields[5]), "levels_min": int(fields[6]),
                              "capture": float(fields[7])})
            elif fields[0] == "launch" and len(fields) == 14:
                launches.append({
                    "source": fields[1], "source_type": fields[2], "source_port": fields[3],
                    "source_clock": fields[4], "cleared": fields[5], "cleared_type": fields[6],
                    "clock": fields[7], "route_min": float(fields[8]), "route_max": float(fields[9]),
                    "levels_min": int(fields[10]), "levels_max": int(fields[11])})
            elif fields[0] == "cleared" and len(fields) == 10 and fields[9] in ("async", "none"):
                cleared.append({"cleared": fields[1], "cleared_type": fields[2], "sink": fields[3],
                                "sink_type": fields[4], "sink_port": fields[5], "clock": fields[6],
                                "route_max": float(fields[7]), "levels_max": int(fields[8]),
                                "sink_clear": fields[9]})
            elif fields[0] == "clear" and len(fields) == 3:
                roots[fields[1]].add(fields[2])
                clear_count += 1
            else:
                raise ValueError("unknown record")
        except ValueError as error:
            raise InputError(f"{path}:{number}: {error}")
    counts = body[-1][1].split("\t")[1:]
    if counts != [str(len(records)) for records in (clocks, crossings, holds, launches, cleared)] + [str(clear_count)]:
        raise InputError(f"{path}: end record {counts} does not match the records read")
    launched = {line["cleared"] for line in launches}
    for line in cleared:
        if line["cleared"] not in launched:
            raise InputError(f"{path}: {line['cleared']} has cleared lines but no launch line")
        if line["sink_clear"] == "async" and not roots[line["sink"]]:
            raise InputError(f"{path}: {line['sink']} has an asynchronous clear but no clear line")
    for launch in launches:
        if launch["source"] not in roots[launch["cleared"]]:
            raise InputError(f"{path}: no clear line names {launch['source']} behind {launch['cleared']}")
    return clocks, crossings, holds, launches, cleared, roots


def clock_name(net, clocks):
    bare = net.split(":", 1)[1].replace("$glbnet$", "")
    for name, pattern, period in clocks:
        if pattern.search(bare):
            return name, period
    return None, None


def bus_name(cell):
    return re.sub(r"(_TRELLIS_FF.*|\$DPRAM.*|\.\d+\.\d+$|\[\d+\]$)", "", cell)


def edge(clock):
    return clock.split(":", 1)[0]


def check_clears(table_clocks, launches, cleared, roots, figures):
    # A clear launched at an edge of its own clock must reach the cleared
    # register, change its output and settle at every register of the clock
    # behind it that has an asynchronous clear of another reset, before the
    # next edge, because nextpnr times neither the clear net nor the
    # clear-to-output arc. Such a register goes on running while the cleared
    # side is in reset, so it must see the side change at an edge. A register
    # that the same launch clears, directly or through the clear of a copy or
    # a synchronizer, is held in reset and is not timed. A register without an
    # asynchronous clear belongs to no reset domain and is counted, not timed,
    # as in flow/check_reset_domains.py. The clear's release must also reach
    # the cleared register a setup time ahead of the edge.
    failures, report = [], []
    sinks = defaultdict(list)
    for line in cleared:
        sinks[line["cleared"]].append(line)
    worst = None
    fallback = set()
    skipped = 0
    unreset = 0
    memory_pins = set()
    for launch in launches:
        name, period = clock_name(launch["clock"], table_clocks)
        if name is None:
            failures.append(f"clear {launch['source']} -> {launch['cleared']}.LSR ({launch['clock']}): "
                            f"clock not in the table")
            continue
        _, high_out = figures.clock_to_out(launch["source_type"])
        arrival = launch["route_max"] + high_out + launch["levels_max"] * figures.lut_max
        setup, _ = figures.setup_hold(launch["cleared_type"])
        paths = [(arrival + setup, f"{launch['cleared']}.LSR", launch["clock"])]
        clear_out, substituted = figures.clear_to_out(launch["cleared_type"])
        if substituted:
            fallback.add(launch["cleared_type"])
        for sink in sinks[launch["cleared"]]:
            # a register that the same launch clears is held in reset at the
            # next edge, and its own launch line times its clear
            if launch["source"] in roots.get(sink["sink"], ()):
                skipped += 1
                continue
            # memories hold no reset state, so their write and address pins are counted, not timed
            if sink["sink_type"] in ("TRELLIS_COMB", "DP16KD"):
                memory_pins.add((sink["sink"], sink["sink_port"]))
                continue
            if sink["sink_clear"] == "none":
                unreset += 1
                continue
            sink_setup, _ = figures.setup_hold(sink["sink_type"])
            total = arrival + clear_out + sink["route_max"] + sink["levels_max"] * figures.lut_max + sink_setup
            paths.append((total, f"{launch['cleared']} -> {sink['sink']}.{sink['sink_port']}", sink["clock"]))
        for total, path, sink_clock in paths:
            # a sink on the other edge of the clock has half a period
            budget = period if edge(sink_clock) == edge(launch["source_clock"]) else period / 2
            if worst is None or budget - total < worst[0]:
                worst = (budget - total, launch["source"], path, total, budget)
            if total >= budget:
                failures.append(f"clear {launch['source']} -> {path} ({name}): {total:.3f} ns against {budget:.3f} ns")
    if worst is not None:
        cleared_count = len({line["cleared"] for line in launches})
        launching = len({line["source"] for line in launches})
        report.append(f"clears {cleared_count} registers cleared at an edge of their own clock from {launching} "
                      f"launching registers, {skipped} paths into registers cleared with them, {unreset} paths "
                      f"into registers without an asynchronous clear and {len(memory_pins)} memory pins behind "
                      f"them not timed, worst "
                      f"{worst[3]:.3f} ns against {worst[4]:.3f} ns on {worst[1]} -> {worst[2]}")
    else:
        report.append("clears no register is cleared at an edge of its own clock")
    for kind in sorted(fallback):
        report.append(f"clears the SDF has no clear-to-output arc for {kind}, so its clock-to-output figure is used")
    return report, failures


def check(table_clocks, rows, clocks, crossings, holds, figures):
    failures = []
    report = []

    # clocks
    for net, (constraint, achieved) in sorted(clocks.items()):
        name, period = clock_name("posedge:" + net, table_clocks)
        if name is None:
            failures.append(f"clock {net}: not in the table")
            continue
        if abs(1000.0 / constraint - period) > 0.01:
            failures.append(f"clock {net}: constrained to {constraint:.3f} MHz, the table has {period:.3f} ns")
        status = "met" if achieved >= constraint else "FAILED"
        report.append(f"clock  {name:12s} {achieved:8.2f} MHz against {constraint:7.2f} MHz  {status}")
        if achieved < constraint:
            failures.append(f"clock {name}: {achieved:.2f} MHz against {constraint:.2f} MHz")

    # crossings
    buses = defaultdict(list)
    for line in crossings:
        source, _ = clock_name(line["source_clock"], table_clocks)
        sink, period = clock_name(line["sink_clock"], table_clocks)
        where = f"{line['source']} ({source}) -> {line['sink']}.{line['sink_port']} ({sink})"
        if source is None or sink is None:
            failures.append(f"crossing {where}: clock not in the table")
            continue
        verdict, owner = None, None
        for row in rows:
            if row["from"] != source or row["to"] != sink:
                continue
            verdict = STRUCTURES[row["structure"]](line, row)
            if verdict is not None:
                owner = row
                break
        if owner is None:
            failures.append(f"crossing {where}: not in a listed crossing structure")
            continue
        if verdict != "ok":
            failures.append(f"crossing {where}: {owner['structure']} {owner['instance']}: {verdict}")
            continue
        owner["used"] += 1
        low_out, high_out = figures.clock_to_out(line["source_type"])
        setup, _ = figures.setup_hold(line["sink_type"])
        latest = line["route_max"] + high_out + line["levels_max"] * figures.lut_max + setup
        earliest = line["route_min"] + low_out + line["levels_min"] * figures.lut_min
        budget = owner["budget"] if owner["budget"] is not None else period
        if latest >= budget:
            failures.append(f"crossing {where}: {latest:.3f} ns against {budget:.3f} ns")
        # a bus is named by its synchronizer, or by the held or stored value it carries
        if under(line["sink"], owner) and owner["structure"] != "held":
            bus = bus_name(line["sink"])
        else:
            bus = "from " + bus_name(line["source"])
        buses[(owner["line"], bus)].append((earliest, latest, budget, owner))

    for (_, bus), members in sorted(buses.items()):
        skew = max(member[1] for member in members) - min(member[0] for member in members)
        budget = members[0][2]
        owner = members[0][3]
        status = "ok" if skew < budget else "FAILED"
        report.append(f"bus    {bus:60s} {owner['structure']:14s} {len(members):3d} nets  "
                      f"skew {skew:6.3f} ns  bound {budget:6.3f} ns  {status}")
        if skew >= budget:
            failures.append(f"bus {bus}: skew {skew:.3f} ns against {budget:.3f} ns")

    # hold: nextpnr 0.11 prints no hold slack in its log or report, and it gives
    # the primary clock network no delay, so clock skew is not in this figure
    worst = None
    hold_failures = 0
    for line in holds:
        _, hold = figures.setup_hold(line["sink_type"])
        arrival = figures.register_min + line["route_min"] + line["levels_min"] * figures.lut_min
        slack = arrival - line["capture"] - hold
        if worst is None or slack < worst[0]:
            worst = (slack, line)
        if slack < 0:
            hold_failures += 1
            failures.append(f"hold {line['sink']}.{line['sink_port']} ({line['clock']}): slack {slack:.3f} ns")
    if worst is not None:
        report.append(f"hold   {len(holds)} register inputs, worst slack {worst[0]:.3f} ns at "
                      f"{worst[1]['sink']}.{worst[1]['sink_port']}, {hold_failures} failing")
    else:
        failures.append("hold: no register-to-register paths in the dump")

    unused = [row for row in rows if row["used"] == 0]
    report.append(f"table  {len(rows)} crossings listed, {len(rows) - len(unused)} seen in this design, "
                  f"{len(crossings)} clock-to-clock connections")
    return report, failures


def main():
    parser = argparse.ArgumentParser(description="check clock crossings and hold in a routed design")
    parser.add_argument("dump", help="crossings dump written by flow/crossings_dump.py")
    parser.add_argument("--sdf", required=True, help="SDF written by the same nextpnr run")
    parser.add_argument("--table", default="flow/crossings.tsv")
    parser.add_argument("--quiet", action="store_true", help="print failures only")
    arguments = parser.parse_args()

    try:
        table_clocks, rows, _ = read_table(arguments.table)
        clocks, crossings, holds, launches, cleared, roots = read_dump(arguments.dump)
        figures = CellFigures(arguments.sdf)
        report, failures = check(table_clocks, rows, clocks, crossings, holds, figures)
        clear_report, clear_failures = check_clears(table_clocks, launches, cleared, roots, figures)
        report += clear_report
        failures += clear_failures
    except InputError as error:
        print(f"check_crossings: {error}", file=sys.stderr)
        return 2

    if not arguments.quiet:
        print("\n".join(report))
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check_crossings: {'FAILED' if failures else 'passed'}, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
