#!/bin/sh
# builds the controller bench with the timing monitor and runs it with the
# given plusargs, in the folder given first
set -e
work=$1
shift
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$work"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_hyperram_ctrl --timescale 1ns/1ps \
  -Mdir "$work/obj" -o sim -j 3 --x-assign unique --x-initial unique \
  -I"$root/tb/common" -y "$root/rtl/common" -y "$root/rtl/shell" -y "$root/sim/ecp5" +libext+.sv \
  "$root/rtl/c2rx_pkg.sv" "$root/tb/common/tb_queue_pkg.sv" "$root/tb/common/tb_report_pkg.sv" \
  "$root/rtl/shell/hyperram_ctrl.sv" "$root/tb/models/hyperram_model.sv" "$root/tb/hyperram_ctrl/tb_hyperram_ctrl.sv" \
  "$root/tb/hyperram_ctrl/untrained_capture.sv" "$root/tb/hyperram_ctrl/train_timing.sv" > "$work/build.log" 2>&1
"$work/obj/sim" "$@" | tee "$work/run.log" | grep -E "train_timing|passed"
