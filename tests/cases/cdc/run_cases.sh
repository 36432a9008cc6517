#!/usr/bin/env bash
# ============================================================================
# run_cases.sh   Routed crossing check verdicts on a trimmed run
# ============================================================================
# Usage: tests/cases/cdc/run_cases.sh <build folder> [python]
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

for name in good next_map_late spare_link spare_late missing_sink wrong_clock old_list no_list; do
  cp -r "$here/good" "$build/$name"
done

# Planted link into beam.next_map[198]
sink=beam.next_map_TRELLIS_FF_Q_4
arc="descriptor\[198\],scheduler.active_TRELLIS_FF_Q_168,Q,$sink,M"
sed -i "s/^\($arc\),[0-9.]*,[0-9.]*\$/\1,17.0000,15.0000/" "$build/next_map_late/hold_arcs.csv"

# A hold spare between the source and the sink, as flow/hold_eco.py makes it
for name in spare_link spare_late; do
  delay=0.5000
  [ "$name" = spare_late ] && delay=15.0000
  sed -i "s/^\(descriptor\[198\],scheduler.active_TRELLIS_FF_Q_168,Q,\)$sink,M,/\1hold_spare\$0,A,/" \
    "$build/$name/hold_arcs.csv"
  sed -i "/^#end,/i hold_spare\$0\$Z,hold_spare\$0,F,$sink,M,$delay,$delay" "$build/$name/hold_arcs.csv"
  sed -i 's/^#end,\([0-9]*\),/echo "#end,$((\1 + 1)),"/e' "$build/$name/hold_arcs.csv"
  echo 'hold_spare$0,TRELLIS_COMB,60,40,' >> "$build/$name/hold_cells.csv"
done

grep -v ",$sink," "$build/good/hold_arcs.csv" | grep -v '^#end' > "$build/missing_sink/hold_arcs.csv"
echo "#end,$(($(wc -l < "$build/missing_sink/hold_arcs.csv") - 1)),0,0,,," >> "$build/missing_sink/hold_arcs.csv"
grep -v "^$sink," "$build/good/hold_cells.csv" > "$build/missing_sink/hold_cells.csv"
sed -i 's/^$glbnet$clk_bf,$gbuf$clk_bf,CLKO,'"$sink"',CLK,/$glbnet$clk_fe,$gbuf$clk_fe,CLKO,'"$sink"',CLK,/' \
  "$build/wrong_clock/hold_arcs.csv"
cut -f 1-5 "$build/good/crossing_list.txt" > "$build/old_list/crossing_list.txt"
rm "$build/no_list/crossing_list.txt"

# ============================================================================
# Verdicts
# ============================================================================

mismatches=0
printf '%-14s %-6s %-9s %s\n' case check expected verdict
while IFS=$'\t' read -r name expected reported _; do
  [ "$name" = case ] && continue
  "$python" "$root/scripts/check_cdc.py" "$build/$name/crossings.csv" --list "$build/$name/crossing_list.txt" \
    > "$build/$name.txt"
  case $? in
    0) check=pass ;;
    1) check=fail ;;
    *) check=error ;;
  esac

  verdict=ok
  if [ "$check" != "$expected" ]; then
    verdict=MISMATCH
  elif [ "$reported" != - ] && ! grep -qF "$reported" "$build/$name.txt"; then
    verdict="MISMATCH, \"$reported\" not reported"
  fi
  [ "$verdict" = ok ] || mismatches=$((mismatches + 1))
  printf '%-14s %-6s %-9s %s\n' "$name" "$check" "$expected" "$verdict"
  grep -E 'OVER|^error|hold spares' "$build/$name.txt" | sed 's/^ */    /'
done < "$here/cases.tsv"

if [ "$mismatches" -ne 0 ]; then
  echo "FAIL $mismatches case(s) with the wrong verdict"
  exit 1
fi
echo "PASS every case has its expected verdict"
