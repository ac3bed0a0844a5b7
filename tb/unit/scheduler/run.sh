#!/usr/bin/env bash
# Scheduler unit tests (Verilator), two seeds
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$here/../../..
rtl=${RTL:-$root/rtl}
out=${BUILD:-$root/build}/unit/scheduler
mkdir -p "$out"
passed=0; failed=0

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_scheduler \
      --Mdir "$out/obj" -o tb_scheduler \
      "$here/tb_scheduler.sv" "$rtl/core/scheduler.v" "$rtl/core/scheduler_round_robin.v" \
      > "$out/build.log" 2>&1; then
  echo "build failed, see $out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

for seed in 1 2; do
  log=$out/run_$seed.log
  "$out/obj/tb_scheduler" +seed="$seed" > "$log" 2>&1 || true
  grep -E "^FAIL|ERROR|time-out" "$log" | head -n 20 || true
  line=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1 || true)
  [ -n "$line" ] || line="0 passed, 1 failed"
  echo "seed $seed: $line"
  passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
