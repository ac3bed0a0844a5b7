#!/usr/bin/env bash
# SRAM controller against the specification (Verilator), two seeds
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$here/../../..
rtl=${RTL:-$root/rtl}
out=${BUILD:-$root/build}/unit/sram_controller_spec
mkdir -p "$out"

# Checks that fail on the design as it stands, each with its reason
declare -A known_misses=(
  ["no_accept_in_reset"]="the request queues' ready flags are registers that the SRAM reset clears at its first edge, so a write presented in the cycle the reset asserts is taken while the domain is in reset"
)

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_sram_controller_spec \
      --Mdir "$out/obj" -o tb --build-jobs 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -y "$rtl/sram" -y "$rtl/common" -I"$rtl/common" \
      "$here/tb_sram_controller_spec.sv" "$rtl/sram/sram_controller.v" \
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
