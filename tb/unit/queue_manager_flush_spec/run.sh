#!/usr/bin/env bash
# Queue manager mirror, cut copies, frozen queues and flush against the specification (Verilator), a
# 512-entry pool on two seeds
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$here/../../..
rtl=${RTL:-$root/rtl}
out=${BUILD:-$root/build}/unit/queue_manager_flush_spec
mkdir -p "$out"

# Checks that fail on the design as it stands, each with its reason
declare -A known_misses=(
  ["pool_free"]="after a flush and a copy sent through the flushed queue, POOL_FREE reads one below the usable pool with no copy held, although every entry can still be taken"
  ["pool_free_after_write_off"]="after entries have been written off, POOL_FREE reads the usable pool less the copies held and the entries written off, less one more after an earlier flush with picks, as in pool_free"
)

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_queue_manager_flush_spec \
      -GPOOL_BITS=9 --Mdir "$out/obj" -o tb --build-jobs 2 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      -y "$rtl/core" -y "$rtl/common" -I"$rtl/common" \
      "$here/tb_queue_manager_flush_spec.sv" "$rtl/core/queue_manager.v" \
      > "$out/build.log" 2>&1; then
  echo "build failed, see $out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0; failed=0; missed=0
source "$here/../known_misses.sh"
for seed in 1 2; do
  log=$out/run_$seed.log
  "$out/obj/tb" +seed="$seed" > "$log" 2>&1 || true
  tally_run "seed $seed" "$log"
done
finish_runs
