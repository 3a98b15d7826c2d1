#!/bin/bash
set -euo pipefail

# one link receiver on the real pins of link 0, to time the path from the I/O cell
out=${1:-build/link_pins}
mkdir -p "$out"

yosys -q -l "$out/synth.log" -p "read_verilog -lib +/ecp5/cells_bb.v; read_slang rtl/c2rx_pkg.sv flow/ecp5_blackbox.sv rtl/common/*.sv \
  rtl/shell/link_rx.sv rtl/shell/link_deframer.sv flow/link_pins.sv --top link_pins; \
  synth_ecp5 -nowidelut -top link_pins -json $out/link_pins.json"

grep -E '"link_(clk|data)\[0\]"' constraints/c2rx.lpf > "$out/link_pins.lpf"
cat >> "$out/link_pins.lpf" <<LPF
FREQUENCY PORT "core_clk" 100.0 MHz;
LPF

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$out/link_pins.json" --lpf "$out/link_pins.lpf" \
  --lpf-allow-unconstrained --freq 133 --detailed-timing-report --report "$out/report.json" --log "$out/pnr.log"
grep -E "Max frequency for clock" "$out/pnr.log" | tail -2

# the nets that leave the capture cell and the pin registers, with their routed delays
python3 - "$out/report.json" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
wanted = ("u_link.first_bit", "u_link.second_bit", "u_link.line_bits[0]", "u_link.line_bits[1]")
nets = [net for net in report.get("detailed_net_timings", []) if net["net"] in wanted]
if len(nets) != len(wanted):
    sys.exit(f"link_pins: {len(nets)} of {len(wanted)} capture nets found in the report")
for net in nets:
    for endpoint in net["endpoints"]:
        print(f"{net['net']}: {net['driver']} -> {endpoint['cell']} {max(endpoint['delay']):.2f} ns")
PY
