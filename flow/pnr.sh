#!/usr/bin/env bash
# ============================================================================
# pnr.sh   Place, route and pack the whole image on one seed
# ============================================================================
# Usage: flow/pnr.sh <netlist json> <lpf> <seed> <out folder> <python> [floorplan]
set -uo pipefail

netlist=$1
lpf=$2
seed=$3
out=$4
python=$5
floorplan=${6-flow/floorplan.py}
mkdir -p "$out"

# ============================================================================
# Place and route
# ============================================================================

# An empty sixth argument places without the floorplan
place_options=()
[ -n "$floorplan" ] && place_options=(--pre-place "$floorplan")

# PNR_OPTIONS adds nextpnr options to a run
read -r -a extra_options <<< "${PNR_OPTIONS-}"

ACAM_REPORT_DIR=$out nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --lpf "$lpf" --json "$netlist" \
  --placer static --router router2 --tmg-ripup --seed "$seed" "${place_options[@]}" "${extra_options[@]}" \
  --post-route flow/post_route.py \
  --textcfg "$out/acam_top.config" \
  --report "$out/report.json" \
  -l "$out/nextpnr.log"
route_status=$?

# ============================================================================
# Pack
# ============================================================================

pack_status=1
if [ -f "$out/acam_top.config" ]; then
  ecppack --compress "$out/acam_top.config" "$out/acam_top.bit"
  pack_status=$?
fi

# ============================================================================
# Figures
# ============================================================================

"$python" scripts/placement_png.py "$out/placement.csv" "$out/placement.png"
"$python" scripts/timing_summary.py "$out"
summary_status=$?
"$python" scripts/check_hold.py "$out" > "$out/hold.txt"
hold_status=$?
cat "$out/hold.txt"

echo "route $route_status, pack $pack_status, timing and crossings $summary_status, hold $hold_status"
[ "$route_status" -eq 0 ] && [ "$pack_status" -eq 0 ] && [ "$summary_status" -eq 0 ] && [ "$hold_status" -eq 0 ]
