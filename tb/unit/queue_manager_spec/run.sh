#!/usr/bin/env bash
# Queue manager tests from the specification (Verilator): a 512-entry pool on two seeds, then the full pool
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$here/../../..
out=${BUILD:-$root/build}/unit/queue_manager_spec
mkdir -p "$out"

# Checks where the unit and our reading of the documents disagree, each with its reason
declare -A known_misses=(
)

passed=0; failed=0; missed=0
source "$here/../known_misses.sh"
declare -a builds=()

# both pool sizes build side by side, one compiler job each
for bits in 9 14; do
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_queue_manager_spec \
    -GPOOL_BITS=$bits -I"$root/rtl/common" -y "$root/rtl/core" -y "$root/rtl/common" \
    --Mdir "$out/obj$bits" -o tb_queue_manager_spec "$here/tb_queue_manager_spec.sv" \
    > "$out/build$bits.log" 2>&1 &
  builds[$bits]=$!
done
for bits in 9 14; do
  if ! wait "${builds[$bits]}"; then
    echo "pool bits $bits: build failed, see $out/build$bits.log"
    failed=$((failed + 1))
    continue
  fi
  seeds="1 2"
  [ "$bits" -eq 14 ] && seeds=1
  for seed in $seeds; do
    log=$out/run_${bits}_${seed}.log
    "$out/obj$bits/tb_queue_manager_spec" +seed="$seed" > "$log" 2>&1 || true
    tally_run "pool bits $bits, seed $seed" "$log"
  done
done
# The drop thresholds, with the ports that build assumes (see the testbench), on the small pool
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_queue_manager_spec \
    -GPOOL_BITS=9 +define+DROP_THRESHOLDS -I"$root/rtl/common" -y "$root/rtl/core" -y "$root/rtl/common" \
    --Mdir "$out/obj_thresholds" -o tb_queue_manager_spec "$here/tb_queue_manager_spec.sv" \
    > "$out/build_thresholds.log" 2>&1; then
  echo "drop thresholds: build failed, see $out/build_thresholds.log"
  grep -m 3 '%Error' "$out/build_thresholds.log" || true
  failed=$((failed + 1))
else
  log=$out/run_thresholds.log
  "$out/obj_thresholds/tb_queue_manager_spec" +seed=1 > "$log" 2>&1 || true
  tally_run "drop thresholds, pool bits 9" "$log"
fi
finish_runs
