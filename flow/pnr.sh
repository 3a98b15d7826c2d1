#!/bin/bash
set -euo pipefail

variant=$1
seed=$2
netlist=$3
out=$4
top=c2rx_top_$variant
mkdir -p "$out"
# a report left by an earlier run must not stand for this one
rm -f "$out/report.json" "$out/pnr.log" "$out/timing.sdf" "$out/$top.bit"

# FLOORPLAN=1 locks the block RAMs and multipliers to the sites of the unit
# regions (flow/floorplan.py, doc/floorplan.rst). Placement is timing-driven
# with the static placer: with the 32-lane decoders the netlist routes either
# way, and only timing-driven placement brings the clocks near their targets
# (runs/pnr_a.md, runs 39 and 40). TIMING_DRIVEN=0 places by wire length, and
# PLACER=heap selects the other placer.
# The router rips up and reroutes the arcs that fail timing (--tmg-ripup):
# without it the same placed net took 2.9 to 7.3 ns on different seeds, and
# three of four seeds of each variant missed core_clk (runs/pnr_a.md, run 49).
# TMG_RIPUP=0 routes without it.
# SHELL_LOCK names a shell placement dump to reproduce (flow/shell_lock.py).
# ALLOW_FAIL=1 lets a diagnostic run finish with timing failed, so that its
# routed delays can be read; release runs never set it.
# PLACER, ROUTER, DEFAULT_WEIGHTS=1 and PNR_OPTIONS change
# the tool settings for a recorded experiment (runs/pnr_a.md).

IO_DELAYS="$out/io_delays.txt" CROSSINGS_DUMP="$out/crossings.txt" SHELL_DUMP="$out/shell_placement.txt" \
UNIT_MAP="$out/unit_map.txt" FLOORPLAN_REPORT="$out/floorplan.txt" REGION_CHECK="$out/region_check.txt" \
nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$netlist" --lpf constraints/c2rx.lpf \
  --placer "${PLACER:-static}" --router "${ROUTER:-router2}" --seed "$seed" \
  $([ "${TIMING_DRIVEN:-1}" = 1 ] || echo --no-tmdriv) \
  $([ "${DEFAULT_WEIGHTS:-0}" = 1 ] || echo --router2-alt-weights) \
  $([ "${TMG_RIPUP:-1}" = 0 ] || echo --tmg-ripup) \
  ${ALLOW_FAIL:+--timing-allow-fail} ${PNR_OPTIONS:-} \
  ${SHELL_LOCK:+--pre-place flow/shell_lock.py} ${FLOORPLAN:+--pre-place flow/floorplan.py} \
  --pre-route flow/unit_map.py --pre-route flow/shell_place_dump.py --pre-route flow/region_check.py \
  --post-route flow/io_delays.py --post-route flow/crossings_dump.py \
  --report "$out/report.json" --sdf "$out/timing.sdf" --textcfg "$out/$top.config" \
  --placed-svg "$out/placement.svg" --log "$out/pnr.log"

ecppack --compress "$out/$top.config" "$out/$top.bit"
python3 flow/placement_png.py "$out/placement.svg" "$out/placement.png" --units "$out/unit_map.txt"
