#!/bin/bash
set -euo pipefail

variant=$1
seed=$2
netlist=$3
out=$4
top=c2rx_top_$variant
mkdir -p "$out"

# FLOORPLAN=1 locks the block RAMs by unit (flow/floorplan.py).
# SHELL_LOCK names a shell placement dump to reproduce (flow/shell_lock.py).
# ALLOW_FAIL=1 lets a diagnostic run finish with timing failed, so that its
# routed delays can be read; release runs never set it.
# PLACER, ROUTER and PNR_OPTIONS change the tool settings for a recorded
# experiment; the defaults are the release settings. Placement is by wire
# length and router2 takes its alternate weights, because with timing-driven
# placement or the default weights the routing did not converge at this
# utilisation (runs/pnr_a.md); TIMING_DRIVEN=1 and DEFAULT_WEIGHTS=1 restore
# nextpnr's own choices.

IO_DELAYS="$out/io_delays.txt" CROSSINGS_DUMP="$out/crossings.txt" SHELL_DUMP="$out/shell_placement.txt" \
UNIT_MAP="$out/unit_map.txt" \
nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$netlist" --lpf constraints/c2rx.lpf \
  --placer "${PLACER:-static}" --router "${ROUTER:-router2}" --seed "$seed" \
  $([ "${TIMING_DRIVEN:-0}" = 1 ] || echo --no-tmdriv) \
  $([ "${DEFAULT_WEIGHTS:-0}" = 1 ] || echo --router2-alt-weights) \
  ${ALLOW_FAIL:+--timing-allow-fail} ${PNR_OPTIONS:-} \
  ${SHELL_LOCK:+--pre-place flow/shell_lock.py} ${FLOORPLAN:+--pre-place flow/floorplan.py} \
  --post-route flow/io_delays.py --post-route flow/crossings_dump.py --post-route flow/shell_place_dump.py \
  --pre-route flow/unit_map.py \
  --report "$out/report.json" --sdf "$out/timing.sdf" --textcfg "$out/$top.config" \
  --placed-svg "$out/placement.svg" --log "$out/pnr.log"

ecppack --compress "$out/$top.config" "$out/$top.bit"
python3 flow/placement_png.py "$out/placement.svg" "$out/placement.png" --units "$out/unit_map.txt"
