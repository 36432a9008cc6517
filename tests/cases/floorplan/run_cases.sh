#!/usr/bin/env bash
# ============================================================================
# run_cases.sh   Floorplan check and pass time limit on planted cases
# ============================================================================
# Usage: tests/cases/floorplan/run_cases.sh <build folder> <netlist json> [python]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$(mkdir -p "$1" && cd "$1" && pwd)
netlist=$(cd "$(dirname "$2")" && pwd)/$(basename "$2")
python=${3:-python3}
cd "$root"
failures=0

fail() {
  echo "FAIL $1"
  failures=$((failures + 1))
}

# ============================================================================
# Planted floorplans
# ============================================================================

# overfull: lane 0 narrowed to 12 columns, so its control sets need 96% of
# its tiles. split: the release of split pairs removed and every flip-flop
# named for fe0 sent to the memory region.
sed 's/"lane0":   ( 34,   2,  51,/"lane0":   ( 34,   2,  45,/' flow/floorplan.py > "$build/overfull.py"
sed -e 's/^released = {flop if lut in parent else lut for lut, flop in split_pairs}$/released = set()/' \
    -e 's/^    return region_of(name)$/    return "memory" if region_of(name) == "fe0" and ctx.cells[name].type == "TRELLIS_FF" else region_of(name)/' \
    flow/floorplan.py > "$build/split.py"
cp flow/floorplan.py "$build/shipped.py"
cmp -s flow/floorplan.py "$build/overfull.py" && fail "overfull: region table line not found"
[ "$(diff flow/floorplan.py "$build/split.py" | grep -c '^>')" -eq 2 ] || fail "split: planted lines not found"

# ============================================================================
# Floorplan runs
# ============================================================================

# Each run packs the netlist, runs the floorplan script and stops before
# placement; the three run side by side
pids=()
for case in shipped overfull split; do
  OMP_NUM_THREADS=1 PYTHONHASHSEED=0 nextpnr-ecp5 --85k --package CABGA381 --speed 8 --threads 1 \
    --lpf constraints/acam.lpf --json "$netlist" --placer static \
    --pre-place "$build/$case.py" --pre-place "$here/stop.py" -q > "$build/$case.txt" 2>&1 &
  pids+=($!)
done
status=()
for pid in "${pids[@]}"; do
  wait "$pid"
  status+=($?)
done

check() {
  local case=$1 expect=$2 pattern=$3 result
  result=$(grep -c -- "$pattern" "$build/$case.txt")
  if [ "$expect" = pass ]; then
    grep -q "RuntimeError\|ERROR" "$build/$case.txt" && fail "$case: $(grep -m 1 "RuntimeError\|ERROR" "$build/$case.txt")"
  else
    grep -q "RuntimeError: floorplan.py" "$build/$case.txt" || fail "$case: floorplan check did not fail"
  fi
  [ "$result" -ge 1 ] || fail "$case: no line matches '$pattern'"
  grep -m 1 -- "$pattern" "$build/$case.txt" | cut -c1-200
}
# The shipped floorplan may hold pairs whose LUT carries the name of another
# unit's net (one health LUT named after a front-end net in this netlist).
# Each is released, and one left split fails the run, as the split case shows.
check shipped pass "LUT and flip-flop pairs in regions apart: [0-9]*, "
check overfull fail "lane0 flip-flop control sets need [0-9]* of 252 tiles"
check split fail "one logic cell in two regions apart"
[ "${status[0]}" -eq 0 ] || fail "shipped: nextpnr exit ${status[0]}"
[ "${status[1]}" -ne 0 ] || fail "overfull: nextpnr exit 0"
[ "${status[2]}" -ne 0 ] || fail "split: nextpnr exit 0"

# ============================================================================
# Pass time limit
# ============================================================================

# A register chain on an 8 s pass limit must stop in pass 1 and fail the run
yosys -q -p "read_verilog -sv tests/cases/hold/shift_chain.sv; synth_ecp5 -top shift_chain -json $build/shift_chain.json"
PASS_TIMEOUT=8 flow/pnr.sh "$build/shift_chain.json" tests/cases/hold/hold.lpf 1 "$build/limit" "$python" "" \
  > "$build/limit.txt" 2>&1
limit_status=$?
[ "$limit_status" -ne 0 ] || fail "limit: flow/pnr.sh exit 0"
grep -q "^pass 1: stopped after 8 s in [a-z]" "$build/limit.txt" || fail "limit: no stop message for pass 1"
grep -q "^FAIL time limit: pass 1" "$build/limit.txt" || fail "limit: run not failed by the limit"
grep -m 1 "^pass 1: stopped" "$build/limit.txt"

if [ "$failures" -ne 0 ]; then
  echo "FAIL floorplan-cases: $failures"
  exit 1
fi
echo "PASS floorplan-cases"
