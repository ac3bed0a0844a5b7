#!/usr/bin/env bash
# Unit tests of sram_controller under Icarus, at two read latencies
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL:-$root/rtl}
out=$(mktemp -d)
trap 'rm -rf "$out"' EXIT

if ! command -v iverilog >/dev/null || ! command -v vvp >/dev/null; then
    echo "iverilog not found"
    echo "0 passed, 1 failed"
    exit 1
fi

passed=0
failed=0
for latency in 4 6; do
    echo "=== READ_LATENCY $latency"
    if ! iverilog -g2012 -DREAD_LATENCY=$latency -I"$rtl/common" -o "$out/tb_$latency.vvp" \
        "$here/sram_controller_tb.sv" "$rtl"/sram/*.v \
        "$rtl/common/secded_encode.v" "$rtl/common/sync_bit.v" "$rtl/common/keep_register.v"; then
        echo "compile failed"
        failed=$((failed + 1))
        continue
    fi
    vvp -n "$out/tb_$latency.vvp" | tee "$out/log_$latency.txt"
    result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/log_$latency.txt" | tail -n 1)
    if [ -z "$result" ]; then
        echo "no result line"
        failed=$((failed + 1))
        continue
    fi
    passed=$((passed + ${result%% passed*}))
    result=${result#*, }
    failed=$((failed + ${result%% failed}))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
