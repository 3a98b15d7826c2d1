#!/bin/sh
# Usage: run.sh [build directory]
# Generates, compiles and runs each Murphi model with rumur. Exits non-zero on
# any error, deadlock, time-out or run that does not report a complete search.
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${1:-build/model}
models=${MODELS:-"release release_drops buffer_pipeline"}
limit=${MODEL_TIME_LIMIT:-900}
threads=${MODEL_THREADS:-2}

command -v rumur >/dev/null || { echo "rumur not found"; exit 2; }
command -v cc >/dev/null || { echo "cc not found"; exit 2; }
mkdir -p "$out"

# release.m again with records dropped after flagged reads, on an ISCR range
# long enough for the release point that a drop leaves behind, and without
# headend restarts, which the first run covers
sed -e 's/^  ISCR_RANGE: 20;/  ISCR_RANGE: 36;/' -e 's/^  HALF_RANGE: 10;/  HALF_RANGE: 18;/' \
    -e 's/^  READ_DROPS: false;/  READ_DROPS: true;/' -e 's/^  HEADEND_RESTARTS: true;/  HEADEND_RESTARTS: false;/' \
    "$here/release.m" > "$out/release_drops.m"
[ "$(grep -c -e '^  ISCR_RANGE: 36;' -e '^  HALF_RANGE: 18;' -e '^  READ_DROPS: true;' -e '^  HEADEND_RESTARTS: false;' \
    "$out/release_drops.m")" = 4 ] || { echo "release_drops: constants of release.m not found"; exit 2; }

status=0
for model in $models; do
  log=$out/$model.log

  source=$here/$model.m
  [ -f "$source" ] || source=$out/$model.m
  rumur --threads "$threads" --deadlock-detection stuck --output "$out/$model.c" "$source" \
    || { echo "$model: rumur failed"; status=1; continue; }
  cc -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread \
    || { echo "$model: compile failed"; status=1; continue; }

  start=$(date +%s)
  timeout "$limit" "$out/$model" >"$log" 2>&1
  rc=$?
  end=$(date +%s)

  # the verifier prints this summary only after a complete search
  states=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | sed 's/^[[:space:]]*//')
  if [ $rc -eq 124 ]; then
    echo "$model: time-out after $limit s"; status=1
  elif [ $rc -ne 0 ]; then
    echo "$model: failed (exit $rc), see $log"
    grep -A2 'error trace for' "$log"
    status=1
  elif ! grep -q 'No error found' "$log" || [ -z "$states" ]; then
    echo "$model: no complete search reported, see $log"; status=1
  else
    echo "$model: pass, $states, $((end - start)) s wall"
  fi
done
exit $status
