#!/usr/bin/env python3
import argparse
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

    def find(self, description, **match):
        found = [record for record in self.records
                 if all(re.fullmatch(pattern, record[key]) for key, pattern in match.items())]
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

    def fail(self, interface, what, reason):
        self.lines.append(f"{interface:16s} {what:44s} {reason}  FAILED")
        self.failures.append(f"{interface} {what}: {reason}")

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
# never reaches fabric routing before its first register, and finds the worst x in
# the assumed range for the sampling points that the taps and alignments can reach.

def reach_offset(x, centres):
    # distance from x to the nearest centred sampling point
    return min(max(low - x, x - high, 0.0) for low, high in centres)


def trained_capture(budget, interface, routes, clock, clock_out, ports):
    f = budget.figure
    tap = f("delay.tap")
    taps = f("hyperram.taps")
    sample = f("hyperram.sample")
    bit = f("hyperram.bit")
    eye = bit - 2 * f("hyperram.read_skew") - f("iddr.setup") - f("iddr.hold")
    # alignment 0 centres x from sample - bit/2 - (taps - 1) tap to sample - bit/2,
    # alignment 1 one bit later
    span = (taps - 1) * tap
    centres = [(sample - bit / 2 - span + k * bit, sample - bit / 2 + k * bit) for k in (0, 1)]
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
        points = [low, high] + [edge for pair in centres for edge in pair if low < edge < high]
        points += [(centres[0][1] + centres[1][0]) / 2] if low < (centres[0][1] + centres[1][0]) / 2 < high else []
        worst = max(reach_offset(x, centres) for x in points)
        # the tap is placed to within one tap of the centre, and tracking lags by one
        margin = eye / 2 - worst - 2 * tap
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

        # SPI: SCK and MOSI sampled together by core_clk through two flip-flops
        period = f("spi.core_period")
        sck = routes.one("spi_sck pad", driver=pin("spi_sck"), driver_port="O")
        mosi = routes.one("spi_mosi pad", driver=pin("spi_mosi"), driver_port="O")
        # the first core_clk edge that sees SCK high also samples MOSI, and a
        # metastable first sample moves both one cycle later
        earliest = sck - mosi
        latest = sck - mosi + f("register.setup") + f("spi.sample_cycles") * period + f("register.hold")
        budget.window("spi", "MOSI sample after SCK rise", earliest, -f("spi.mosi_setup"), f("spi.mosi_hold"))
        budget.window("spi", "MOSI sample after SCK rise, late", latest, -f("spi.mosi_setup"), f("spi.mosi_hold"))
        miso = routes.one("spi_miso output", sink=pin("spi_miso"), sink_port="I")
        settle = f("spi.miso_latency") + f("register.clock_to_q") + miso + f("lvcmos33.output") + f("board.flight")
        budget.window("spi", "MISO settled after SCK fall", settle, 0, f("spi.sck_low") - f("spi.host_setup"))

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
