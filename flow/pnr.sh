#!/usr/bin/env bash
# Full place and route of mcast_top on one seed, then ecppack: pnr.sh BUILD SEED
set -euo pipefail
build=$1; seed=$2
out=$build/pnr/seed$seed
mkdir -p "$out"
start=$(date +%s)

# the placer and router run on one core, so seeds go side by side
rc=0
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$build/synth/mcast_top.json" \
  --lpf constraints/mcast.lpf --placer static --seed "$seed" --threads 1 \
  --report "$out/report.json" --detailed-timing-report --write "$out/placed.json" \
  --textcfg "$out/mcast_top.config" --log "$out/nextpnr.log" >/dev/null 2>&1 || rc=$?
echo "$(( $(date +%s) - start ))" > "$out/seconds"
echo "$rc" > "$out/nextpnr_exit"

if [ -f "$out/mcast_top.config" ]; then
  ecppack --compress "$out/mcast_top.config" "$out/mcast_top.bit"
fi
if [ -f "$out/placed.json" ]; then
  python3 scripts/placement_png.py "$out/placed.json" "$out/placement.png" > "$out/placement_key.txt"
fi
python3 scripts/unit_utilization.py "$build/synth/mcast_top.json" > "$out/unit_utilization.md"
if [ -f "$out/placed.json" ]; then
  python3 scripts/unit_placement.py "$out/placed.json" > "$out/unit_placement.md"
  python3 scripts/interface_paths.py "$out" > "$out/interface_paths.md"
fi

# interface registers in their I/O cells, pins as planned
io_rc=0
python3 scripts/check_io.py check "$out/placed.json" > "$out/check_io.txt" || io_rc=$?
cat "$out/check_io.txt"

# kept state that a reset steps, on the netlist this seed placed
reset_rc=0
python3 scripts/check_resets.py --output "$out/check_resets.md" "$build/synth/mcast_top.json" | tail -n 2 || reset_rc=$?

# the summary decides on timing: it fails on a missed clock or a nextpnr error
python3 scripts/pnr_summary.py "$out"
[ "$io_rc" -eq 0 ] || exit "$io_rc"
exit "$reset_rc"
