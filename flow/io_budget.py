#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict


class InputError(Exception):
    pass


# fixed figures: the "Figures" table of doc/io_budgets.rst, one copy only

def read_figures(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    figures = {}
    row = re.compile(r"^``([a-z0-9_.]+)``\s+(-?\d+(?:\.\d+)?)\s+(assumed|specification|nextpnr|design)\b")
    for line in lines:
        match = row.match(line)
        if match:
            if match.group(1) in figures:
                raise InputError(f"{path}: {match.group(1)} given twice")
            figures[match.group(1)] = (float(match.group(2)), match.group(3))
    if not figures:
        raise InputError(f"{path}: no figures table")
    return figures


def read_dump(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    body = [(number, line) for number, line in enumerate(lines, 1) if not line.startswith("#")]
    if not body or not body[-1][1].startswith("end\t"):
        raise InputError(f"{path}: no end record, the dump was cut off")
    records = []
    for number, line in body[:-1]:
        fields = line.split("\t")
        if fields[0] != "io" or len(fields) != 9:
            raise InputError(f"{path}:{number}: not an io record")
        try:
            delay = float(fields[8])
        except ValueError:
            raise InputError(f"{path}:{number}: bad delay {fields[8]!r}")
        records.append({"net": fields[1], "driver": fields[2], "driver_type": fields[3], "driver_port": fields[4],
                        "sink": fields[5], "sink_type": fields[6], "sink_port": fields[7], "delay": delay})
    if body[-1][1].split("\t")[1:] != [str(len(records))]:
        raise InputError(f"{path}: end record does not match the {len(records)} records read")
    return records


class Routes:
    def __init__(self, records):
        self.records = records

    def matching(self, **match):
        return [record for record in self.records
                if all(re.fullmatch(pattern, record[key]) for key, pattern in match.items())]

    def find(self, description, **match):
        found = self.matching(**match)
        if not found:
            raise InputError(f"no routed net for {description}")
        return found

    def one(self, description, **match):
        found = self.find(description, **match)
        if len(found) != 1:
            raise InputError(f"{len(found)} routed nets for {description}, expected one")
        return found[0]["delay"]


def pin(name):
    return re.escape(name) + r"\$tr_io"


# the HyperRAM data pads are the controller's BB instances, or buffers that
# nextpnr inferred and named after the port
HYPERRAM_PADS = {f"hr_dq[{bit}]": rf"({pin(f'hr_dq[{bit}]')}|u_shell\.u_hyperram\.g_pin\[{bit}\]\.g_dq\.u_pad)"
                 for bit in range(8)}
HYPERRAM_PADS["hr_rwds"] = rf"({pin('hr_rwds')}|u_shell\.u_hyperram\.g_pin\[8\]\.g_rwds\.u_pad)"


def pad_cell(port):
    return HYPERRAM_PADS.get(port, pin(port))


def clock_buffer_input(routes, port):
    # pad to the global buffer, the only clock-tree delay that nextpnr models
    return routes.one(f"{port} to its clock buffer", driver=pin(port), sink_type="DCCA")


def pll_buffer_input(routes, clock):
    return routes.one(f"{clock} to its clock buffer", driver_type="EHXPLLL", net=r"(u_shell\.)?" + re.escape(clock),
                      sink_type="DCCA")


def clock_pin(routes, net_pattern, sink):
    return routes.one(f"clock of {sink}", driver_type="DCCA", net=r"\$glbnet\$" + net_pattern,
                      sink=re.escape(sink), sink_port="CLK")


class Budget:
    def __init__(self, figures):
        self.figures = figures
        self.used = set()
        self.lines = []
        self.failures = []

    def figure(self, key):
        if key not in self.figures:
            raise InputError(f"figure {key} is not in the figures table")
        self.used.add(key)
        return self.figures[key][0]

    def fail(self, interface, what, reason=""):
        self.lines.append(f"{interface:16s} {what:44s} {reason}  FAILED")
        self.failures.append(f"{interface} {what}" + (f": {reason}" if reason else ""))

    def window(self, interface, what, value, low, high):
        margin = min(value - low, high - value)
        status = "ok" if margin >= 0 else "FAILED"
        self.lines.append(f"{interface:16s} {what:44s} {value:7.3f} ns in [{low:7.3f}, {high:7.3f}]  "
                          f"margin {margin:7.3f} ns  {status}")
        if margin < 0:
            self.failures.append(f"{interface} {what}: {value:.3f} ns outside [{low:.3f}, {high:.3f}] ns")


# source-synchronous captures into IDDRX1F, clock centred in the bit: lag of the clock
# behind the data at the I/O logic, against the window in which the data bit is valid

def capture(budget, interface, routes, clock_port, data_ports, bit, skew, setup, hold, taps):
    insertion = budget.figure("global.insertion")
    tap = budget.figure("delay.tap")
    clock_route = clock_buffer_input(routes, clock_port) + insertion
    low, high = -(bit / 2 - skew) + setup, bit / 2 - skew - hold
    clock_net = re.escape(clock_port) + r"\$TRELLIS_IO_IN"
    for port in data_ports:
        pad = routes.one(f"{port} pad", driver=pin(port), driver_port="O")
        lag = clock_route + clock_pin(routes, clock_net, f"{port}$tr_io$IOL") - (pad + taps * tap)
        budget.window(interface, f"{port} clock lag", lag, low, high)


# trained capture: every input is sampled by IDDRX1F in its own I/O logic behind a
# DELAYF, and training sets the tap and the byte alignment. The budget takes the
# CK-to-data delay of the part as seen at the I/O logic (x), checks that the input
# never reaches fabric routing before its first register, and trains every x of the
# assumed range as the controller does, so that the margin is the one at the tap
# that training actually sets.

def trained_margin(x, half_eye, sample, bit, tap, taps, least):
    # passing taps of each alignment, where the sample lies inside the eye
    windows = []
    for alignment in (0, 1):
        centre = sample - bit / 2 + alignment * bit
        low = max(0, math.ceil((centre - x - half_eye) / tap - 1e-9))
        high = min(taps - 1, math.floor((centre - x + half_eye) / tap + 1e-9))
        windows.append((low, high, centre))

    # the longer window, alignment 0 on a tie, and its middle tap
    low, high, centre = max(windows, key=lambda window: window[1] - window[0])
    if high < low:
        return -half_eye
    middle = (low + high) // 2
    return half_eye - abs(x - (centre - middle * tap)) - least * tap


def trained_capture(budget, interface, routes, clock, clock_out, ports):
    f = budget.figure
    tap = f("delay.tap")
    taps = f("hyperram.taps")
    sample = f("hyperram.sample")
    bit = f("hyperram.bit")
    eye = bit - 2 * f("hyperram.read_skew") - f("iddr.setup") - f("iddr.hold")
    least = f("hyperram.least_margin")
    fastest = f("hyperram.ckd_min") + f("hyperram.trip_min")
    slowest = f("hyperram.ckd_max") + f("hyperram.trip_max")
    clock_tree = pll_buffer_input(routes, clock_out) - pll_buffer_input(routes, clock)
    ck_route = routes.one(f"{interface} CK output", driver=pin("hr_ck") + r"\$IOL", driver_port="IOLDO")
    for port in ports:
        pad = routes.find(f"{port} pad", driver=pad_cell(port), driver_port="O")
        fabric = [record["sink"] for record in pad if record["sink_type"] not in ("IOLOGIC", "SIOLOGIC")]
        logic = [record for record in pad if record["sink_type"] in ("IOLOGIC", "SIOLOGIC")]
        if fabric or len(logic) != 1:
            budget.fail(interface, f"{port} capture", f"input reaches {', '.join(fabric) or 'no I/O logic'}")
            continue
        # the delayed input may only return into its own I/O logic, to the IDDRX1F
        bypass = [record["sink"] for record in routes.records
                  if record["driver"] == logic[0]["sink"] and record["driver_port"] == "INDD"
                  and record["sink"] != logic[0]["sink"]]
        if bypass:
            budget.fail(interface, f"{port} capture", f"input leaves the I/O logic unregistered to {bypass[0]}")
            continue
        clock_pin(routes, r"(u_shell\.)?" + re.escape(clock), logic[0]["sink"])
        routed = clock_tree + ck_route + logic[0]["delay"]
        low = fastest + routed
        high = slowest + routed
        # every picosecond of x, since the middle tap moves with both window edges
        steps = int(round((high - low) / 0.001))
        margin = min(trained_margin(low + step * 0.001, eye / 2, sample, bit, tap, int(taps), least)
                     for step in range(steps + 1))
        budget.window(interface, f"{port} margin for x {low:.2f} to {high:.2f} ns", margin, 0.0, bit / 2)
    drift = f("hyperram.drift") * f("hyperram.interval")
    budget.window(interface, "drift per tracking round", drift, 0.0, tap)


# forwarded-clock outputs: time from the data change to the clock edge at the pins

def forwarded(budget, interface, routes, clock_port, data_ports, data_clock, forwarded_clock, phase, bit, setup, hold):
    skew = budget.figure("output.skew")
    clock_tree = pll_buffer_input(routes, forwarded_clock) - pll_buffer_input(routes, data_clock)
    clock_out = routes.one(f"{clock_port} output", driver=pin(clock_port) + r"\$IOL", driver_port="IOLDO")
    for port in data_ports:
        data_out = routes.one(f"{port} output", driver=pad_cell(port) + r"\$IOL", driver_port="IOLDO")
        offset = phase + clock_tree + clock_out - data_out
        budget.window(interface, f"{clock_port} edge after {port}", offset, setup + skew, bit - hold - skew)


# SPI: CS_N and MOSI sampled by core_clk in their I/O cells, SCK by core_clk in a
# fabric flip-flop, and MISO launched by the falling SCK edge from its I/O cell

def spi(budget, routes):
    figure = {key: budget.figure(key) for key in (
        "spi.core_period", "spi.sck_period", "spi.sck_high", "spi.sck_low", "spi.cs_lead", "spi.mosi_setup",
        "spi.mosi_hold", "spi.miso_change", "spi.host_setup", "register.setup", "register.hold",
        "register.clock_to_q", "iddr.setup", "iddr.hold", "io.clock_to_out", "lvcmos33.input", "lvcmos33.output",
        "board.flight", "global.insertion")}
    period = figure["spi.core_period"]
    core_clock = r"(u_shell\.)?core_clk"

    def io_register(port):
        found = routes.find(f"{port} pad", driver=pin(port), driver_port="O")
        outside = [record["sink"] for record in found if record["sink_type"] not in ("IOLOGIC", "SIOLOGIC")]
        if outside:
            budget.fail("spi", f"{port} is not registered in its I/O cell, it reaches {', '.join(outside)}")
            return None
        return found[0]["delay"] - clock_pin(routes, core_clock, f"{port}$tr_io$IOL")

    # pad to sampling register, less the core_clk delay to that register
    cs_n = io_register("spi_cs_n")
    mosi = io_register("spi_mosi")
    miso_cell = routes.matching(driver=pin("spi_miso") + r"\$IOL", driver_port="IOLDO")
    if not miso_cell:
        budget.fail("spi", "spi_miso is not driven from its I/O cell")
    if cs_n is None or mosi is None or not miso_cell:
        return
    sck_samples = routes.find("spi_sck sample register", driver=pin("spi_sck"), driver_port="O",
                              sink_type="TRELLIS_FF")
    if len(sck_samples) != 1:
        raise InputError(f"{len(sck_samples)} fabric registers sample spi_sck, expected one")
    sck = sck_samples[0]["delay"] - clock_pin(routes, core_clock, sck_samples[0]["sink"])

    # the core_clk edge that first takes an SCK edge comes at most one period plus
    # the setup after it, or at the edge before when that one resolves the right way
    register_setup, register_hold = figure["register.setup"], figure["register.hold"]
    io_setup, io_hold = figure["iddr.setup"], figure["iddr.hold"]
    mosi_window = (-figure["spi.mosi_setup"], figure["spi.mosi_hold"])
    budget.window("spi", "MOSI sample after SCK rise, earliest", sck - mosi - register_hold - io_setup, *mosi_window)
    budget.window("spi", "MOSI sample after SCK rise, latest", sck - mosi + register_setup + period + io_hold,
                  *mosi_window)

    # CS_N must be taken low no later than the first SCK rise, and high at least
    # one edge after the last one
    budget.window("spi", "CS_N fall taken before the first SCK rise",
                  figure["spi.cs_lead"] + sck - cs_n - register_hold - io_setup - period, 0, float("inf"))
    budget.window("spi", "last SCK rise taken before CS_N rise",
                  figure["spi.sck_high"] + cs_n - sck - io_hold - register_setup - period, 0, float("inf"))

    # MISO: SCK input buffer, clock buffer and global net to the I/O cell, then the pad
    sck_clock = (figure["lvcmos33.input"] + clock_buffer_input(routes, "spi_sck") + figure["global.insertion"]
                 + clock_pin(routes, r"spi_sck\$TRELLIS_IO_IN", "spi_miso$tr_io$IOL"))
    change = sck_clock + figure["io.clock_to_out"] + miso_cell[0]["delay"] + figure["lvcmos33.output"]
    budget.window("spi", "MISO change after SCK fall, at the pins", change, float("-inf"), figure["spi.miso_change"])
    budget.window("spi", "MISO settled at the host before SCK rise",
                  figure["spi.miso_change"] + 2 * figure["board.flight"] + figure["spi.host_setup"], float("-inf"),
                  figure["spi.sck_low"])

    # the bit for the next falling edge comes from core_clk, at least three and at
    # most four periods after the falling edge that it follows: the two samples, the
    # relay in front of the frame logic and the register that the logic sets
    feed = routes.find("MISO register input", sink=re.escape("spi_miso$tr_io$IOL"), sink_port="TXDATA0")[0]
    feed_launch = clock_pin(routes, core_clock, feed["driver"]) + feed["delay"]
    sck_sample = figure["lvcmos33.input"] + sck
    earliest = sck_sample - register_hold + 3 * period + feed_launch
    latest = sck_sample + register_setup + 4 * period + figure["register.clock_to_q"] + feed_launch
    low, high = sck_clock + io_hold, sck_clock + figure["spi.sck_period"] - io_setup
    budget.window("spi", "MISO register input change after SCK fall, earliest", earliest, low, high)
    budget.window("spi", "MISO register input change after SCK fall, latest", latest, low, high)


def main():
    parser = argparse.ArgumentParser(description="check the external interface timing budgets on routed delays")
    parser.add_argument("dump", help="I/O delays written by flow/io_delays.py")
    parser.add_argument("--figures", default="doc/io_budgets.rst")
    arguments = parser.parse_args()

    try:
        figures = read_figures(arguments.figures)
        routes = Routes(read_dump(arguments.dump))
        budget = Budget(figures)
        f = budget.figure

        # link capture into IDDRX1F, clock centred in the bit
        for link in range(6):
            capture(budget, f"link {link}", routes, f"link_clk[{link}]", [f"link_data[{link}]"],
                    f("link.bit"), f("link.skew"), f("iddr.setup"), f("iddr.hold"), f("link.taps"))

        # HyperRAM read: DQ and RWDS sampled in their I/O logic on hram_clk at a trained tap
        trained_capture(budget, "hyperram read", routes, "hram_clk", "hram_clk90", list(HYPERRAM_PADS))

        # HyperRAM write: CK from hram_clk90 centred in DQ and CS# from hram_clk
        forwarded(budget, "hyperram write", routes, "hr_ck", [f"hr_dq[{bit}]" for bit in range(8)] + ["hr_cs_n"],
                  "hram_clk", "hram_clk90", f("hyperram.ck_phase"), f("hyperram.bit"),
                  f("hyperram.write_setup"), f("hyperram.write_hold"))

        # RGMII transmit: TXC from eth_clk90, no delay in the PHY
        forwarded(budget, "rgmii transmit", routes, "rgmii_txc",
                  [f"rgmii_txd[{bit}]" for bit in range(4)] + ["rgmii_tx_ctl"],
                  "eth_clk", "eth_clk90", f("rgmii.tx_phase"), f("rgmii.bit"), f("rgmii.tx_setup"), f("rgmii.tx_hold"))

        # RGMII receive: RXC centred by the PHY, IDDRX1F capture
        capture(budget, "rgmii receive", routes, "rgmii_rxc", [f"rgmii_rxd[{bit}]" for bit in range(4)] + ["rgmii_rx_ctl"],
                f("rgmii.bit"), f("rgmii.bit") / 2 - f("rgmii.rx_valid"), f("iddr.setup"), f("iddr.hold"), 0)

        # SPI
        spi(budget, routes)

        # timestamp broadcast: one bit per ts_clk cycle, sampled on the front-ends' 27 MHz copy
        reference = clock_buffer_input(routes, "ref_27m") + f("global.insertion")
        broadcast = routes.one("ts_broadcast output", sink=pin("ts_broadcast"), sink_port="I")
        launch = reference + f("register.clock_to_q") + broadcast + f("lvds.output") + f("board.flight")
        spread = f("ts.reference_skew")
        budget.window("ts broadcast", "output change after the reference edge", launch,
                      f("ts.frontend_hold") + spread, f("ts.bit") - f("ts.frontend_setup") - spread)
    except InputError as error:
        print(f"io_budget: {error}", file=sys.stderr)
        return 2

    unused = sorted(set(figures) - budget.used)
    if unused:
        print(f"io_budget: figures not used by any budget: {', '.join(unused)}", file=sys.stderr)
        return 2
    print("\n".join(budget.lines))
    for failure in budget.failures:
        print(f"FAIL {failure}")
    print(f"io_budget: {'FAILED' if budget.failures else 'passed'}, {len(budget.failures)} failures")
    return 1 if budget.failures else 0


if __name__ == "__main__":
    sys.exit(main())
