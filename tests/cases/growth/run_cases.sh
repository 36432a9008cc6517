#!/usr/bin/env bash
# ============================================================================
# run_cases.sh   Growth check verdicts on planted front-end units
# ============================================================================
# Usage: tests/cases/growth/run_cases.sh <build folder> [python]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$1
python=${2:-python3}
rm -rf "$build"
mkdir -p "$build"

# ============================================================================
# Shipping tree
# ============================================================================

commit=$(sed -n 's/^SHIPPING_COMMIT = "\(.*\)"$/\1/p' "$root/flow/unit_counts.py")
[ -n "$commit" ] || { echo "ERROR no shipping commit in flow/unit_counts.py"; exit 2; }
mkdir -p "$build/shipping"
git -C "$root" archive "$commit" rtl flow/ecp5_cells.sv | tar -x -C "$build/shipping" || exit 2

# ============================================================================
# Verdicts
# ============================================================================

# Each case is the shipping tree with one change, counted with fe_unit as
# the top against the unchanged shipping tree.
mismatches=0
printf '%-12s %-6s %-9s %s\n' case check expected verdict
while IFS=$'\t' read -r name change expected; do
  [ "$name" = case ] && continue
  tree="$build/$name/tree"
  mkdir -p "$tree"
  cp -r "$build/shipping/." "$tree"
  case $change in
    none) ;;
    "rename cic_rounded") sed -i 's/\bcic_rounded\b/cic_output/g' "$tree/rtl/fe/fe_unit.sv" ;;
    *) patch -s -p1 -d "$tree" < "$here/$change" || exit 2 ;;
  esac

  "$python" "$root/flow/unit_counts.py" --top fe_unit --shipping "$build/shipping" \
    --upgrade "$tree" --build "$build/$name" > "$build/$name.txt"
  case $? in
    0) check=pass ;;
    1) check=fail ;;
    *) check=error ;;
  esac

  verdict=ok
  if [ "$check" != "$expected" ]; then
    verdict=MISMATCH
    mismatches=$((mismatches + 1))
  fi
  printf '%-12s %-6s %-9s %s\n' "$name" "$check" "$expected" "$verdict"
  grep -E '^(heterodyne|capture and CIC|fe_unit whole) +upgrade' "$build/$name.txt" | sed 's/^/    /'
  tail -n 1 "$build/$name.txt" | sed 's/^/    /'
done < "$here/cases.tsv"

[ "$mismatches" -eq 0 ]
