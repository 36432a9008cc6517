#!/usr/bin/env bash
# ============================================================================
# run_cases.sh   Crossing check verdicts on small synthesized cases
# ============================================================================
# Usage: tests/cases/crossings/run_cases.sh <build folder> [python]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$1
python=${2:-python3}
rm -rf "$build"
mkdir -p "$build"
cd "$root"

# ============================================================================
# Verdicts
# ============================================================================

# Each case is synthesized by the image's own flow, with the crossing
# modules of rtl/common and the safe case beside it.
mismatches=0
printf '%-18s %-6s %-9s %s\n' case check expected verdict
while IFS=$'\t' read -r name top expected reported; do
  [ "$name" = case ] && continue
  printf '%s\n' rtl/common/cdc_sync.sv rtl/common/cdc_reset.sv rtl/common/cdc_bus.sv \
    rtl/common/async_fifo.sv "$here/crossings_safe.sv" > "$build/$name.f"
  [ "$name" = crossings_safe ] || echo "$here/$name.sv" >> "$build/$name.f"
  if ! yosys -q -l "$build/$name.yosys.log" -c flow/synth.tcl -- "$build/$name.f" "$top" \
      "$build/$name.json" "$build/$name.stat" > /dev/null; then
    echo "ERROR synthesis of $name failed"
    exit 2
  fi

  "$python" scripts/check_crossings.py --table "$here/rules.txt" "$build/$name.json" > "$build/$name.txt"
  case $? in
    0) check=pass ;;
    1) check=fail ;;
    *) check=error ;;
  esac

  verdict=ok
  if [ "$check" != "$expected" ]; then
    verdict=MISMATCH
  elif [ "$reported" != - ] && ! grep -A1000 -E '^(unclassified inputs|inputs without a launch of their own domain that no class explains):' \
      "$build/$name.txt" | grep -qF "  $reported"; then
    verdict="MISMATCH, $reported not reported by name"
  fi
  [ "$verdict" = ok ] || mismatches=$((mismatches + 1))
  printf '%-18s %-6s %-9s %s\n' "$name" "$check" "$expected" "$verdict"
  grep -E '^  |^(PASS|FAIL) ' "$build/$name.txt" | sed 's/^/    /'
done < "$here/cases.tsv"

if [ "$mismatches" -ne 0 ]; then
  echo "FAIL $mismatches case(s) with the wrong verdict"
  exit 1
fi
echo "PASS every case has its expected verdict"
