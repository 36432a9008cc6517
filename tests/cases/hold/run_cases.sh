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
jobs=${HOLD_JOBS-4}
mkdir -p "$build"

run_case() {
  local name=$1 top=$2 mode=$3 options=$4 eco=$5 expect_tool=$6 expect_check=$7 expect_whole=$8
  local out=$build/$name
  mkdir -p "$out"

  yosys -q -l "$out/yosys.log" -p "read_verilog -sv $here/$top.sv; synth_ecp5 -top $top -json $out/$top.json"

  place=(--lpf "$here/hold.lpf")
  [ "$mode" = ooc ] && place=(--out-of-context --freq 100)
  extra=()
  [ "$options" != - ] && extra=($options)
  # A case with a sites file has its registers bound to those sites
  sites=()
  [ -f "$here/$top.sites" ] && sites=(--pre-place "$here/place_sites.py")
  CASE_SITES=$here/$top.sites ACAM_REPORT_DIR=$out nextpnr-ecp5 --85k --package CABGA381 --speed 8 --threads 1 \
    "${place[@]}" "${extra[@]}" "${sites[@]}" \
    --json "$out/$top.json" --placer static --router router2 --seed 1 \
    --post-route "$root/flow/post_route.py" -l "$out/nextpnr.log" -q > /dev/null 2>&1

  # clock-cut leaves one clock pin of the routed case without a readable
  # clock path, as flow/post_route.py writes a pin that it cannot follow
  if [ "$eco" = clock-cut ]; then
    awk -F, 'BEGIN { OFS = "," } $1 == "stage1_TRELLIS_FF_Q" { $4 = ""; $5 = "path removed" } { print }' \
      "$out/hold_clocks.csv" > "$out/hold_clocks.cut" && mv "$out/hold_clocks.cut" "$out/hold_clocks.csv"
  fi

  # A pass on the netlist with spares sized from the first run's links, as
  # flow/pnr.sh places one afresh when its first pass lists more links than
  # its spares, then one change pass with buffers on the links that it
  # lists, every other cell kept at its bel
  if [ "$eco" = eco ] || [ "$eco" = eco-bad ]; then
    first=$out/first
    rm -rf "$first"
    mkdir -p "$first"
    mv "$out"/*.csv "$out/nextpnr.log" "$first/"
    "$python" "$root/scripts/check_hold.py" "$first" --eco "$first/eco_links.txt" --eco-margin 0.3 --eco-bound > "$first/hold.txt"
    "$python" "$root/flow/spares.py" --top "$top" --links "$first/eco_links.txt" "$out/$top.json" \
      "$out/$top.spares.json" > "$out/spares.txt"

    spared=$out/spared
    rm -rf "$spared"
    mkdir -p "$spared"
    ACAM_REPORT_DIR=$spared nextpnr-ecp5 --85k --package CABGA381 --speed 8 --threads 1 "${place[@]}" "${extra[@]}" \
      --json "$out/$top.spares.json" --placer static --router router2 --seed 1 \
      --post-route "$root/flow/post_route.py" -l "$spared/nextpnr.log" -q > /dev/null 2>&1
    "$python" "$root/scripts/check_hold.py" "$spared" --eco "$spared/eco_links.txt" --eco-margin 0.3 --eco-bound \
      > "$spared/hold.txt"

    # eco-bad names a sink cell that the netlist does not have
    if [ "$eco" = eco-bad ]; then
      awk -F'\t' 'BEGIN { OFS = "\t" } NR == 1 { $3 = "no_such_cell" } { print }' "$spared/eco_links.txt" \
        > "$spared/eco_links.bad" && mv "$spared/eco_links.bad" "$spared/eco_links.txt"
    fi
    ACAM_ECO_BELS=$spared/bels.csv ACAM_ECO_LINKS=$spared/eco_links.txt \
      ACAM_REPORT_DIR=$out \
      nextpnr-ecp5 --85k --package CABGA381 --speed 8 "${place[@]}" "${extra[@]}" \
      --json "$out/$top.spares.json" --placer static --router router2 --seed 1 \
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

  # Verdicts with the common clock path removed and with the device skew
  # on every pair
  verdicts=()
  for rule in tree whole; do
    option=()
    [ "$rule" = whole ] && option=(--whole-skew)
    "$python" "$root/scripts/check_hold.py" "$out" "${option[@]}" > "$out/hold_$rule.txt"
    case $? in
      0) verdicts+=(pass) ;;
      1) verdicts+=(fail) ;;
      *) verdicts+=(error) ;;
    esac
  done
  cp "$out/hold_tree.txt" "$out/hold.txt"
  check=${verdicts[0]}
  whole=${verdicts[1]}

  verdict=ok
  if [ "$tool" != "$expect_tool" ] || [ "$check" != "$expect_check" ] || [ "$whole" != "$expect_whole" ] || \
     [ "$buffers" != ok ]; then
    verdict=MISMATCH
  fi
  printf '%-14s %-9s %-9s %-6s %-9s %-6s %-9s %s\n' "$name" "$tool" "$expect_tool" "$check" "$expect_check" \
    "$whole" "$expect_whole" "$verdict" > "$out/verdict.txt"
}

# Cases run side by side, each nextpnr on one thread
names=()
while IFS=$'\t' read -r name top mode options eco expect_tool expect_check expect_whole _; do
  [ "$name" = case ] && continue
  names+=("$name")
  rm -f "$build/$name/verdict.txt"
  while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do sleep 1; done
  run_case "$name" "$top" "$mode" "$options" "$eco" "$expect_tool" "$expect_check" "$expect_whole" &
done < "$here/cases.tsv"
wait

printf '%-14s %-9s %-9s %-6s %-9s %-6s %-9s %s\n' case nextpnr expected check expected whole expected verdict
mismatches=0
for name in "${names[@]}"; do
  if [ -f "$build/$name/verdict.txt" ]; then
    cat "$build/$name/verdict.txt"
    grep -q MISMATCH "$build/$name/verdict.txt" && mismatches=$((mismatches + 1))
  else
    echo "$name: no verdict, the case stopped"
    mismatches=$((mismatches + 1))
  fi
done

[ "$mismatches" -eq 0 ]
