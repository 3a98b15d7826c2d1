#!/bin/bash
set -euo pipefail

out=$1
mkdir -p "$out"
export TMPDIR=/tmp

sources="flow/ecp5_blackbox.sv rtl/c2rx_pkg.sv $(echo rtl/common/*.sv rtl/shell/*.sv)"

yosys -q -l "$out/synth.log" -p "
  read_verilog -lib +/ecp5/cells_bb.v;
  read_slang $sources --top c2rx_shell;
  synth_ecp5 -nowidelut -noflatten -top c2rx_shell -run begin:coarse;
  proc;
  techmap -map flow/compare_map.v;
  synth_ecp5 -nowidelut -noflatten -top c2rx_shell -run coarse:;
  flatten;
  tee -q -o $out/stat.txt stat;
  select c2rx_shell;
  write_json -selected $out/c2rx_shell.json"

# a net read before its declaration comes out of read_slang undriven
if grep "is used but has no driver" "$out/synth.log"; then
  echo "synth: undriven nets in the shell" >&2
  exit 1
fi
