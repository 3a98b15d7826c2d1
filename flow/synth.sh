#!/bin/bash
set -euo pipefail

# flow/synth.sh core <variant> <out>, then
# flow/synth.sh join <variant> <shell folder> <out>
step=$1
variant=$2
case $step in
  core) out=$3 ;;
  join) shell=$3; out=$4 ;;
  *) echo "synth: unknown step $step" >&2; exit 1 ;;
esac
mkdir -p "$out"
export TMPDIR=/tmp

case $variant in
  a) variant_value=0 ;;
  b) variant_value=1 ;;
  *) echo "synth: unknown variant $variant" >&2; exit 1 ;;
esac

# core of this variant
if [ "$step" = core ]; then
  sources="flow/ecp5_blackbox.sv rtl/c2rx_pkg.sv $(echo rtl/gen/*.sv rtl/common/*.sv rtl/core/*.sv)"
  yosys -q -l "$out/core.log" -p "
    read_verilog -lib +/ecp5/cells_bb.v;
    read_slang $sources -G VARIANT=$variant_value --top c2rx_core;
    synth_ecp5 -nowidelut -noflatten -top c2rx_core -run begin:coarse;
    proc;
    techmap -map flow/compare_map.v;
    synth_ecp5 -nowidelut -noflatten -top c2rx_core -run coarse:;
    flatten;
    tee -q -o $out/core_stat.txt stat;
    select c2rx_core;
    write_json -selected $out/c2rx_core.json"

  # a net read before its declaration comes out of read_slang undriven
  if grep "is used but has no driver" "$out/core.log"; then
    echo "synth: undriven nets in the core of variant $variant" >&2
    rm -f "$out/c2rx_core.json"
    exit 1
  fi
  exit 0
fi

# top: the shell netlist and this core joined as they are; no clean-up runs
# after the join, because it would drop the shell registers that this
# variant's core leaves unread, and the shell must be the same in both
sed 's/c2rx_core #(.VARIANT(VARIANT)) u_core/c2rx_core u_core/' rtl/top/c2rx_top.sv > "$out/c2rx_top_netlist.sv"
yosys -q -l "$out/synth.log" -p "
  read_verilog -lib +/ecp5/cells_sim.v +/ecp5/cells_bb.v;
  read_json $shell/c2rx_shell.json;
  read_json $out/c2rx_core.json;
  read_slang rtl/c2rx_pkg.sv $out/c2rx_top_netlist.sv --top c2rx_top;
  hierarchy -top c2rx_top;
  flatten;
  tee -q -o $out/stat.txt stat;
  select c2rx_top;
  write_json -selected $out/c2rx_top_$variant.json"
