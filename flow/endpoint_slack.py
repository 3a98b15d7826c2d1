#!/usr/bin/env python3
import argparse
import collections
import re
import sys

# setup slack of every register input on one clock from a routed nextpnr SDF
# (maximum delays), with the failing endpoints grouped by start and end register

IOPATH = re.compile(r"\s*\(IOPATH (\S+) (\S+) \((\d+):(\d+):(\d+)\)")
INTERCONNECT = re.compile(r"\s*\(INTERCONNECT (\S+) (\S+) \((\d+):(\d+):(\d+)\)")
SETUP = re.compile(r"\s*\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((?:posedge|negedge) (\S+)\) \((\d+):(\d+):(\d+)\)")
CLOCK_PORTS = {"CLK", "CLKA", "CLKB"}


def fail(message):
    sys.exit(f"endpoint_slack: {message}")


def split_pin(text):
    text = text.replace("\\", "")
    if "/" not in text:
        fail(f"pin without a port: {text}")
    return tuple(text.rsplit("/", 1))


def read_sdf(path):
    arcs = collections.defaultdict(list)
    launch = {}
    setup = {}
    wires = collections.defaultdict(list)
    clock_of = {}
    instance = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            if "(INSTANCE" in line:
                instance = line.strip()[len("(INSTANCE"):-1].strip().replace("\\", "")
                continue
            match = INTERCONNECT.match(line)
            if match:
                source, sink = split_pin(match.group(1)), split_pin(match.group(2))
                if source[1] == "CLKO" and source[0].startswith("$gbuf$"):
                    clock_of[sink] = source[0][len("$gbuf$"):]
                wires[source].append((sink, int(match.group(5))))
                continue
            match = IOPATH.match(line)
            if match:
                start, end, delay = match.group(1), match.group(2), int(match.group(5))
                if start in CLOCK_PORTS:
                    launch[(instance, end)] = (start, delay)
                else:
                    arcs[(instance, start)].append((end, delay))
                continue
            match = SETUP.match(line)
            if match:
                key = (instance, match.group(1))
                value = int(match.group(5))
                if key not in setup or setup[key][1] < value:
                    setup[key] = (match.group(2), value)
    if not wires or not launch or not setup:
        fail(f"{path} has no interconnect, clock-to-output or setup entries")
    return arcs, launch, setup, wires, clock_of


def analyse(sdf, clock, period_ps):
    arcs, launch, setup, wires, clock_of = sdf

    def successors(node):
        yield from wires.get(node, ())
        for port, delay in arcs.get(node, ()):
            yield (node[0], port), delay

    arrival, previous = {}, {}
    starts = [pin for pin, (port, _) in launch.items() if clock_of.get((pin[0], port)) == clock]
    if not starts:
        fail(f"no register is clocked by {clock}")
    for pin in starts:
        arrival[pin] = launch[pin][1]
        previous[pin] = None

    waiting = collections.Counter()
    seen, stack = set(starts), list(starts)
    while stack:
        node = stack.pop()
        for after, _ in successors(node):
            waiting[after] += 1
            if after not in seen:
                seen.add(after)
                stack.append(after)
    ready = [pin for pin in starts if waiting[pin] == 0]
    visited = 0
    while ready:
        node = ready.pop()
        visited += 1
        for after, delay in successors(node):
            if arrival[node] + delay > arrival.get(after, -1):
                arrival[after] = arrival[node] + delay
                previous[after] = node
            waiting[after] -= 1
            if waiting[after] == 0:
                ready.append(after)
    if visited != len(seen):
        fail(f"{len(seen) - visited} pins of {clock} lie on a combinational loop")

    endpoints = []
    for pin, (port, value) in setup.items():
        if clock_of.get((pin[0], port)) == clock and pin in arrival:
            node = pin
            while previous[node] is not None:
                node = previous[node]
            endpoints.append((period_ps - arrival[pin] - value, pin, node))
    if not endpoints:
        fail(f"no register input of {clock} is reached from a register of {clock}")
    return sorted(endpoints)


def register_name(name):
    name = re.sub(r"_(TRELLIS_FF|LUT4|CCU2C|TRELLIS_RAMW|PFUMX|L6MUX21).*$", "", name)
    return re.sub(r"\.\d+\.\d+$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf")
    parser.add_argument("--clock", required=True, help="clock net as its global buffer names it, for example core_clk")
    parser.add_argument("--period", type=float, required=True, help="period in ns")
    parser.add_argument("--margin", type=float, default=0.0, help="list endpoints below this slack in ns")
    arguments = parser.parse_args()

    endpoints = analyse(read_sdf(arguments.sdf), arguments.clock, int(round(arguments.period * 1000)))
    failing = [entry for entry in endpoints if entry[0] < 0]
    print(f"{arguments.clock}: {len(endpoints)} register inputs, {len(failing)} failing, "
          f"worst slack {endpoints[0][0] / 1000:.3f} ns")

    groups = collections.defaultdict(list)
    for slack, pin, start in endpoints:
        if slack < arguments.margin * 1000:
            groups[(register_name(start[0]), register_name(pin[0]))].append(slack)
    for (start, end), slacks in sorted(groups.items(), key=lambda item: min(item[1])):
        print(f"{min(slacks) / 1000:7.3f} ns {len(slacks):4d}  {start} -> {end}")


if __name__ == "__main__":
    main()
