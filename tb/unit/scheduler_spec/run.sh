#!/usr/bin/env bash
# Scheduler tests from the specification (Verilator), three seeds
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$here/../../..
rtl=${RTL:-$root/rtl}
out=${BUILD:-$root/build}/unit/scheduler_spec
mkdir -p "$out"

# Checks where the unit and our reading of the documents disagree, each with its reason
declare -A known_misses=(
  ["expedite stale entry"]="an entry left in the FIFO of expedited heads by a head picked behind a blocked front counts again once its queue is loaded again, so that queue is picked ahead of heads loaded before its new head; the specification states this exception, and the check holds the strict load order (every seed, in its directed case)"
)

passed=0; failed=0; missed=0
source "$here/../known_misses.sh"

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_scheduler_spec \
      -I"$rtl/common" -y "$rtl/core" -y "$rtl/common" -j 2 \
      --Mdir "$out/obj" -o tb_scheduler_spec "$here/tb_scheduler_spec.sv" > "$out/build.log" 2>&1; then
  echo "build failed, see $out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi
for seed in 1 2 3; do
  log=$out/run_$seed.log
  "$out/obj/tb_scheduler_spec" +seed="$seed" > "$log" 2>&1 || true
  grep -E "^weights|^starvation:|^longest|^previous ordinary|^expedited picks through|^pause" "$log" | sed "s/^/seed $seed: /" || true
  tally_run "seed $seed" "$log"
done
finish_runs
