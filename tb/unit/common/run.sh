#!/usr/bin/env bash
# Common library tests: SECDED at every width the design uses, the SECDED FIFO, async_fifo under resets
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
rtl=$here/../../../rtl/common
out=${BUILD:-$here/../../../build}/unit/common
mkdir -p "$out"
passed=0; failed=0

for widths in "64 8" "44 7" "32 7" "27 7" "14 6" "6 5"; do
  set -- $widths
  iverilog -g2012 -I"$rtl" -P tb_secded.DATA_BITS=$1 -P tb_secded.CHECK_BITS=$2 -o "$out/secded_$1.vvp" \
    "$here/tb_secded.v" "$rtl/secded_encode.v" "$rtl/secded_decode.v"
  line=$(vvp -n "$out/secded_$1.vvp" | grep -E "passed, [0-9]+ failed" || true)
  echo "$line"
  if [[ "$line" =~ ,\ 0\ failed ]]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
done

for sizes in "14 5" "13 4" "14 14"; do
  set -- $sizes
  iverilog -g2012 -I"$rtl" -P tb_secded_fifo.DATA_BITS=$1 -P tb_secded_fifo.DEPTH_BITS=$2 \
    -o "$out/secded_fifo_$1_$2.vvp" "$here/tb_secded_fifo.v" "$rtl/secded_fifo.v" "$rtl/secded_write_encode.v" \
    "$rtl/secded_encode.v" "$rtl/secded_decode.v"
  line=$(vvp -n "$out/secded_fifo_$1_$2.vvp" +seed=$2 | tee "$out/secded_fifo_$1_$2.log" | grep -E "passed, [0-9]+ failed" || true)
  echo "${line:-secded_fifo $1/$2: no result line}"
  if [[ "$line" =~ ,\ 0\ failed ]]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
done

iverilog -g2012 -I"$rtl" -o "$out/fifo.vvp" "$here/tb_async_fifo.v" "$rtl/async_fifo.v" "$rtl/sync_bit.v" \
  "$rtl/reset_sync.v"
line=$(vvp -n "$out/fifo.vvp" | grep -E "passed, [0-9]+ failed" || true)
echo "$line"
if [[ "$line" =~ ,\ 0\ failed ]]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi

iverilog -g2012 -I"$rtl" -o "$out/fifo_resets.vvp" "$here/tb_async_fifo_resets.v" "$rtl/async_fifo.v" \
  "$rtl/sync_bit.v" "$rtl/reset_sync.v"
line=$(vvp -n "$out/fifo_resets.vvp" | grep -E "passed, [0-9]+ failed" || true)
echo "${line:-async_fifo resets: no result line}"
if [[ "$line" =~ ,\ 0\ failed ]]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi

echo "common: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
