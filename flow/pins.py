#!/usr/bin/env python3
import argparse
import json
import os
import sys

DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"

# port, ball, bank, io standard, extra attributes
PLAN = [
    ("link_clk[0]", "N6", 7, "LVDS", "DIFFRESISTOR=100"),
    ("link_data[0]", "J6", 7, "LVDS", "DIFFRESISTOR=100"),
    ("link_clk[1]", "K4", 7, "LVDS", "DIFFRESISTOR=100"),
    ("link_data[1]", "F5", 7, "LVDS", "DIFFRESISTOR=100"),
    ("ts_broadcast", "F2", 7, "LVDS", ""),
    ("link_clk[2]", "H2", 6, "LVDS", "DIFFRESISTOR=100"),
    ("link_data[2]", "L2", 6, "LVDS", "DIFFRESISTOR=100"),
    ("ref_27m", "H3", 6, "LVCMOS25", ""),
    ("osc_25m", "W2", 6, "LVCMOS25", ""),
    ("link_clk[3]", "N21", 2, "LVDS", "DIFFRESISTOR=100"),
    ("link_data[3]", "J21", 2, "LVDS", "DIFFRESISTOR=100"),
    ("link_clk[4]", "K23", 2, "LVDS", "DIFFRESISTOR=100"),
    ("link_data[4]", "F22", 2, "LVDS", "DIFFRESISTOR=100"),
    ("link_clk[5]", "H25", 3, "LVDS", "DIFFRESISTOR=100"),
    ("link_data[5]", "L25", 3, "LVDS", "DIFFRESISTOR=100"),
    ("hr_rwds", "A12", 0, "LVCMOS18", ""),
    ("hr_ck", "A10", 0, "LVCMOS18", "SLEWRATE=FAST"),
    ("hr_ck_n", "A11", 0, "LVCMOS18", "SLEWRATE=FAST"),
    ("hr_cs_n", "C10", 0, "LVCMOS18", ""),
    ("hr_reset_n", "B10", 0, "LVCMOS18", ""),
    ("hr_dq[0]", "E10", 0, "LVCMOS18", ""),
    ("hr_dq[1]", "D10", 0, "LVCMOS18", ""),
    ("hr_dq[2]", "D9", 0, "LVCMOS18", ""),
    ("hr_dq[3]", "C9", 0, "LVCMOS18", ""),
    ("hr_dq[4]", "E8", 0, "LVCMOS18", ""),
    ("hr_dq[5]", "D8", 0, "LVCMOS18", ""),
    ("hr_dq[6]", "B8", 0, "LVCMOS18", ""),
    ("hr_dq[7]", "C8", 0, "LVCMOS18", ""),
    ("rgmii_rxc", "D13", 1, "LVCMOS18", ""),
    ("rgmii_rx_ctl", "B13", 1, "LVCMOS18", ""),
    ("rgmii_rxd[0]", "B14", 1, "LVCMOS18", ""),
    ("rgmii_rxd[1]", "A14", 1, "LVCMOS18", ""),
    ("rgmii_rxd[2]", "A15", 1, "LVCMOS18", ""),
    ("rgmii_rxd[3]", "D16", 1, "LVCMOS18", ""),
    ("rgmii_txc", "C18", 1, "LVCMOS18", "SLEWRATE=FAST"),
    ("rgmii_tx_ctl", "D18", 1, "LVCMOS18", "SLEWRATE=FAST"),
    ("rgmii_txd[0]", "E19", 1, "LVCMOS18", "SLEWRATE=FAST"),
    ("rgmii_txd[1]", "D19", 1, "LVCMOS18", "SLEWRATE=FAST"),
    ("rgmii_txd[2]", "C19", 1, "LVCMOS18", "SLEWRATE=FAST"),
    ("rgmii_txd[3]", "B19", 1, "LVCMOS18", "SLEWRATE=FAST"),
    ("mdc", "A18", 1, "LVCMOS18", ""),
    ("mdio", "A19", 1, "LVCMOS18", ""),
    ("phy_reset_n", "A21", 1, "LVCMOS18", ""),
    ("spi_sck", "AA22", 4, "LVCMOS33", ""),
    ("spi_cs_n", "AA23", 4, "LVCMOS33", ""),
    ("spi_mosi", "AB24", 4, "LVCMOS33", ""),
    ("spi_miso", "AA24", 4, "LVCMOS33", ""),
    ("irq_n", "AB25", 4, "LVCMOS33", ""),
    ("reset_n", "AA25", 4, "LVCMOS33", ""),
    ("led[0]", "AE25", 4, "LVCMOS33", ""),
    ("led[1]", "AD25", 4, "LVCMOS33", ""),
    ("led[2]", "AF25", 4, "LVCMOS33", ""),
    ("led[3]", "AE26", 4, "LVCMOS33", ""),
]

VCCIO = {0: 1.8, 1: 1.8, 2: 2.5, 3: 2.5, 4: 3.3, 6: 2.5, 7: 2.5}
STANDARD_VCCIO = {"LVDS": 2.5, "LVCMOS25": 2.5, "LVCMOS18": 1.8, "LVCMOS33": 3.3}
CLOCK_PINS = {"link_clk", "ref_27m", "rgmii_rxc"}

FREQUENCIES = [
    ("osc_25m", 25.0),
    ("ref_27m", 27.0),
    ("rgmii_rxc", 125.0),
] + [(f"link_clk[{k}]", 100.0) for k in range(6)]


def check(database):
    package = database["packages"][PACKAGE]
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    balls = {}
    errors = []
    for port, ball, bank, standard, _ in PLAN:
        if ball in balls:
            errors.append(f"{ball} used by {balls[ball]} and {port}")
        balls[ball] = port
        if ball not in package:
            errors.append(f"{port}: {ball} is not a ball of {PACKAGE}")
            continue
        site = package[ball]
        info = metadata[(site["row"], site["col"], site["pio"])]
        if info["bank"] != bank:
            errors.append(f"{port}: {ball} is in bank {info['bank']}, plan says {bank}")
        if STANDARD_VCCIO[standard] != VCCIO[bank]:
            errors.append(f"{port}: {standard} in bank {bank} at {VCCIO[bank]} V")
        function = info.get("function", "")
        name = port.split("[")[0]
        if name in CLOCK_PINS and not function.startswith("PCLKT"):
            errors.append(f"{port}: {ball} is not a PCLK true pin ({function or 'general'})")
        if name == "osc_25m" and "GPLL" not in function:
            errors.append(f"{port}: {ball} is not a PLL input pin")
        if standard == "LVDS":
            partner = {"A": "B", "C": "D"}.get(site["pio"])
            if partner is None:
                errors.append(f"{port}: {ball} is the complement side of its pair")
                continue
            partner_ball = [b for b, s in package.items()
                            if (s["row"], s["col"], s["pio"]) == (site["row"], site["col"], partner)]
            if not partner_ball:
                errors.append(f"{port}: complement of {ball} is not bonded out")
            elif partner_ball[0] in balls:
                errors.append(f"{port}: complement {partner_ball[0]} is also used by {balls[partner_ball[0]]}")
            else:
                balls[partner_ball[0]] = port + " (complement)"
            if bank not in (2, 3, 6, 7):
                errors.append(f"{port}: LVDS is only on the left and right banks")
            if port == "ts_broadcast" and site["pio"] != "A":
                errors.append(f"{port}: an LVDS output needs an A/B pair")
    return errors


def write_lpf(path):
    lines = [f"# generated by flow/pins.py from the Trellis database ({PACKAGE}); edit the plan there", ""]
    lines.append("# clocks")
    for port, mhz in FREQUENCIES:
        lines.append(f'FREQUENCY PORT "{port}" {mhz} MHz;')
    lines.append("")
    bank = None
    for port, ball, port_bank, standard, extra in sorted(PLAN, key=lambda row: (row[2], row[0])):
        if port_bank != bank:
            lines.append("")
            lines.append(f"# bank {port_bank} at {VCCIO[port_bank]} V")
            bank = port_bank
        lines.append(f'LOCATE COMP "{port}" SITE "{ball}";')
        attributes = f"IO_TYPE={standard}" + (f" {extra}" if extra else "")
        lines.append(f'IOBUF PORT "{port}" {attributes};')
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", help="write the LPF here")
    parser.add_argument("--check", help="compare with this committed LPF")
    arguments = parser.parse_args()

    if not os.path.exists(DATABASE):
        sys.exit(f"pins: {DATABASE} not found")
    with open(DATABASE) as handle:
        database = json.load(handle)
    errors = check(database)
    for error in errors:
        print("pins: " + error)
    if errors:
        sys.exit(1)
    if arguments.lpf:
        write_lpf(arguments.lpf)
    if arguments.check:
        temporary = arguments.check + ".new"
        write_lpf(temporary)
        same = open(temporary).read() == open(arguments.check).read()
        os.remove(temporary)
        if not same:
            sys.exit(f"pins: {arguments.check} differs from the plan in flow/pins.py")
    print(f"pins: {len(PLAN)} ports checked against {PACKAGE}")


if __name__ == "__main__":
    main()
