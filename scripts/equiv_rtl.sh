#!/usr/bin/env bash
# Proves that a unit's RTL at REV and in the work tree are the same logic: equiv_rtl.sh REV TOP FILE...
# The files are read at REV from git and as they stand; yosys proves every output and register equal.
set -euo pipefail
rev=$1; top=$2; shift 2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
old=(); new=()
for file in "$@"; do
  mkdir -p "$work/old/$(dirname "$file")"
  git show "$rev:$file" > "$work/old/$file"
  old+=("$work/old/$file"); new+=("$(pwd)/$file")
done
cat > "$work/equiv.ys" <<SCRIPT
read_verilog -Irtl/common ${old[*]}
hierarchy -top $top
proc; flatten; memory -nomap; memory_map; opt_clean
rename $top gold
design -stash gold
read_verilog -Irtl/common ${new[*]}
hierarchy -top $top
proc; flatten; memory -nomap; memory_map; opt_clean
rename $top gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct
equiv_status -assert
SCRIPT
yosys -q -l "$work/equiv.log" "$work/equiv.ys" > /dev/null 2>&1 || { grep -E "unproven|ERROR" "$work/equiv.log" | tail -n 3; echo "equiv_rtl: $top at $rev and in the tree differ or could not be compared"; exit 1; }
grep -E "are proven" "$work/equiv.log" | tail -n 1
echo "equiv_rtl: $top at $rev and in the tree are equivalent"
