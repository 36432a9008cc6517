#!/usr/bin/env bash
# ============================================================================
# run_cases.sh   I/O check verdicts on trimmed routed run folders
# ============================================================================
# Usage: tests/cases/io/run_cases.sh <build folder> [python]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$1
python=${2:-python3}
rm -rf "$build"
mkdir -p "$build"

# ============================================================================
# Case folders
# ============================================================================

# good and fabric_register are made by make_cases.py, the rest from good
for name in good fabric_register missing_file cut_short; do
  cp -r "$here/good" "$build/$name"
done
cp "$here/fabric_register/"* "$build/fabric_register/"
rm "$build/missing_file/hold_arcs.csv"
sed -i '$d' "$build/cut_short/hold_arcs.csv"

# ============================================================================
# Verdicts
# ============================================================================

mismatches=0
printf '%-16s %-6s %-9s %s\n' case check expected verdict
while IFS=$'\t' read -r name expect_check _; do
  [ "$name" = case ] && continue
  "$python" "$root/scripts/check_io.py" --lpf "$root/constraints/acam.lpf" "$build/$name" > "$build/$name.txt"
  case $? in
    0) check=pass ;;
    1) check=fail ;;
    *) check=error ;;
  esac

  verdict=ok
  if [ "$check" != "$expect_check" ]; then
    verdict=MISMATCH
    mismatches=$((mismatches + 1))
  fi
  printf '%-16s %-6s %-9s %s\n' "$name" "$check" "$expect_check" "$verdict"
  [ "$check" = pass ] || tail -n 1 "$build/$name.txt" | sed 's/^ */    /'
done < "$here/cases.tsv"

[ "$mismatches" -eq 0 ]
