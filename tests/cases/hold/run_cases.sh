#!/usr/bin/env bash
# ============================================================================
# run_cases.sh   nextpnr and project hold verdicts on the planted cases
# ============================================================================
# Usage: tests/cases/hold/run_cases.sh <build folder> [python]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$1
python=${2:-python3}
mkdir -p "$build"
mismatches=0

printf '%-14s %-10s %-10s %-10s %-10s %s\n' case nextpnr expected check expected verdict
while IFS=$'\t' read -r name top mode options eco expect_tool expect_check _; do
  [ "$name" = case ] && continue
  out=$build/$name
  mkdir -p "$out"

  yosys -q -l "$out/yosys.log" -p "read_verilog -sv $here/$top.sv; synth_ecp5 -top $top -json $out/$top.json"
  # The eco cases carry spare LUTs from the first run on, as flow/pnr.sh does
  if [ "$eco" != - ]; then
    "$python" "$root/flow/spares.py" --top "$top" --count 1200 "$out/$top.json" "$out/$top.spares.json" \
      > "$out/spares.txt" && mv "$out/$top.spares.json" "$out/$top.json"
  fi

  place=(--lpf "$here/hold.lpf")
  [ "$mode" = ooc ] && place=(--out-of-context --freq 100)
  extra=()
  [ "$options" != - ] && extra=($options)
  ACAM_REPORT_DIR=$out nextpnr-ecp5 --85k --package CABGA381 --speed 8 --threads 1 "${place[@]}" "${extra[@]}" \
    --json "$out/$top.json" --placer static --router router2 --seed 1 \
    --post-route "$root/flow/post_route.py" -l "$out/nextpnr.log" -q > /dev/null 2>&1

  # An engineering change pass as flow/pnr.sh runs it: buffers on the links
  # that the first run lists, every other cell kept at its bel
  if [ "$eco" != - ]; then
    first=$out/first
    rm -rf "$first"
    mkdir -p "$first"
    mv "$out"/*.csv "$out/nextpnr.log" "$first/"
    "$python" "$root/scripts/check_hold.py" "$first" --eco "$first/eco_links.txt" --eco-margin 0.3 --eco-bound > "$first/hold.txt"
    # eco-bad names a sink cell that the netlist does not have
    if [ "$eco" = eco-bad ]; then
      awk -F'\t' 'BEGIN { OFS = "\t" } NR == 1 { $3 = "no_such_cell" } { print }' "$first/eco_links.txt" \
        > "$first/eco_links.bad" && mv "$first/eco_links.bad" "$first/eco_links.txt"
    fi
    ACAM_ECO_BELS=$first/bels.csv ACAM_ECO_LINKS=$first/eco_links.txt \
      ACAM_REPORT_DIR=$out \
      nextpnr-ecp5 --85k --package CABGA381 --speed 8 --threads 1 "${place[@]}" "${extra[@]}" \
      --json "$out/$top.json" --placer static --router router2 --seed 1 \
      --pre-place "$root/flow/hold_eco.py" \
      --post-route "$root/flow/post_route.py" \
      --textcfg "$out/$top.config" -l "$out/nextpnr.log" -q > /dev/null 2>&1
  fi

  # After a change pass every buffer must be an identity LUT with its input
  # routed, and a configuration with one buffer word changed must fail
  buffers=ok
  if [ "$eco" = eco ]; then
    "$python" "$root/scripts/check_buffers.py" "$out" --config "$out/$top.config" > "$out/buffers.txt" || buffers=FAIL
    sed '0,/1010101010101010\|1100110011001100\|1111000011110000\|1111111100000000/s//0000000000000001/' \
      "$out/$top.config" > "$out/planted.config"
    if "$python" "$root/scripts/check_buffers.py" "$out" --config "$out/planted.config" > "$out/planted.txt"; then
      buffers=FAIL
    fi
    [ "$buffers" = ok ] || cat "$out/buffers.txt" "$out/planted.txt"
  fi

  # nextpnr exits non-zero on a hold violation, so its log is read instead
  tool=none
  grep -q "Hold/min time violation" "$out/nextpnr.log" && tool=reported
  grep -q "Program finished normally" "$out/nextpnr.log" || tool=crashed

  "$python" "$root/scripts/check_hold.py" "$out" > "$out/hold.txt"
  case $? in
    0) check=pass ;;
    1) check=fail ;;
    *) check=error ;;
  esac

  verdict=ok
  if [ "$tool" != "$expect_tool" ] || [ "$check" != "$expect_check" ] || [ "$buffers" != ok ]; then
    verdict=MISMATCH
    mismatches=$((mismatches + 1))
  fi
  printf '%-14s %-10s %-10s %-10s %-10s %s\n' "$name" "$tool" "$expect_tool" "$check" "$expect_check" "$verdict"
done < "$here/cases.tsv"

[ "$mismatches" -eq 0 ]
