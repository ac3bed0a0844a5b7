#!/usr/bin/env bash
# Unit tests of cell_buffer and fabric_transmitter under Icarus, fabric clock slow and fast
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
# fabric word clock 300 ppm slow, then 300 ppm fast
for period in 8.0024 7.9976; do
    echo "=== fabric period $period ns"
    if ! iverilog -g2012 -DFABRIC_PERIOD=$period -o "$out/tb.vvp" \
        "$here/fabric_transmitter_tb.sv" "$rtl/fabric/cell_buffer.v" "$rtl/fabric/fabric_transmitter.v" "$rtl/common/sync_bit.v"; then
        echo "compile failed"
        failed=$((failed + 1))
        continue
    fi
    # a hung run ends here and fails for want of a result line
    timeout 900 vvp -n "$out/tb.vvp" | tee "$out/log.txt"
    result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/log.txt" | tail -n 1)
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
