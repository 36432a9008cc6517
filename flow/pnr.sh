#!/usr/bin/env bash
# ============================================================================
# pnr.sh   Place, route, fix hold and pack the whole image on one seed
# ============================================================================
# Usage: flow/pnr.sh <netlist json> <lpf> <seed> <out folder> <python> [floorplan]
#
# Pass 1 places and routes the synthesized netlist, with FIRST_SPARES spare
# LUTs (flow/spares.py) added, under the floorplan. Where the hold check
# (scripts/check_hold.py) finds inputs that miss hold plus its share of the
# assumed clock skew on more links than there are spares, pass 2 places and
# routes the netlist again with as many spares as those links and a quarter
# more, at least 64 more. Engineering change passes
# follow, up to ECO_PASSES of them: nextpnr packs the same netlist again,
# keeps every cell at its bel of the previous pass, makes a spare a buffer
# on the first link of each path within ECO_MARGIN ns of a miss, or that
# would miss with every route as short as the shortest of its kind
# (check_hold.py --eco-bound), in any earlier pass, puts it on the free
# LUT site nearest its load
# (flow/hold_eco.py) and routes the whole design again. Passes go on while
# hold fails and the previous pass was routed, whether or not it met its
# clocks, and stop at the first pass that meets hold: that pass is the
# result, and its clocks are not routed again. A change pass whose router
# has not finished in ECO_TIMEOUT seconds is stopped and counts as
# unrouted, and passes 1 and 2 are stopped after PASS_TIMEOUT seconds. A
# stopped pass fails the run with the stage named from its log. The folder
# of each pass is kept; the last pass is copied to the out folder, which the
# figures read. A pass whose inputs are unchanged is
# not run again. record.txt in the out folder holds the netlist checksums,
# every nextpnr command line and the checksums of the result.
set -uo pipefail

netlist=$1
lpf=$2
seed=$3
out=$4
python=$5
floorplan=${6-flow/floorplan.py}
eco_passes=${ECO_PASSES-6}
eco_timeout=${ECO_TIMEOUT-14400}
pass_timeout=${PASS_TIMEOUT-14400}
eco_margin=${ECO_MARGIN-0.0}
first_spares=${FIRST_SPARES-128}
mkdir -p "$out"

# ============================================================================
# Run conditions
# ============================================================================

# nextpnr is told its thread count, one as every run gets one core, so the
# result never rests on a count that nextpnr takes from the machine. Its
# OpenMP loops, its Python and the checks run the same way everywhere.
threads=1
export OMP_NUM_THREADS=1 PYTHONHASHSEED=0 LC_ALL=C

# Every pass routes with router2's alternate weights. With the default
# weights pass 1 of the release 2.2 netlist diverged on every seed, and
# with these it routed on all four (runs/release-2.2).
router_options=(--router2-alt-weights)

# PNR_OPTIONS adds nextpnr options to a run
read -r -a extra_options <<< "${PNR_OPTIONS-}"

record=$out/record.txt
{
  echo "netlist    $(sha256sum "$netlist")"
  echo "nextpnr    $(nextpnr-ecp5 --version 2>&1)"
  echo "binary     $(sha256sum "$(command -v nextpnr-ecp5)")"
  echo "ecppack    $(ecppack --version 2>&1 | tail -n 1)"
  echo "python     $("$python" --version 2>&1), $(getconf _NPROCESSORS_ONLN) cores, $(uname -n)"
  echo "seed       $seed"
  echo "options    ${PNR_OPTIONS-}"
  echo "passes     ECO_PASSES $eco_passes, ECO_TIMEOUT $eco_timeout s, ECO_MARGIN $eco_margin ns, PASS_TIMEOUT $pass_timeout s, FIRST_SPARES $first_spares"
  echo "env        PYTHONHASHSEED $PYTHONHASHSEED, OMP_NUM_THREADS $OMP_NUM_THREADS, LC_ALL $LC_ALL"
} > "$record"
cat "$record"

# Content of everything a pass reads, so a pass whose inputs are unchanged
# is kept from an earlier run (file dates are not used)
stamp_of() {
  {
    nextpnr-ecp5 --version 2>&1
    echo "seed $seed threads $threads router ${router_options[*]} options ${PNR_OPTIONS-} args $*"
    sha256sum "$lpf" flow/post_route.py "$@" 2>/dev/null | cut -d' ' -f1
  }
}

# One nextpnr run: netlist, folder, then its own options; the files that the
# options read are passed in STAMP_FILES
place_and_route() {
  local json=$1 folder=$2
  shift 2
  local stamp
  stamp=$({ stamp_of "$json" ${STAMP_FILES-}; echo "options $*"; } | sha256sum | cut -d' ' -f1)
  if [ -f "$folder/stamp" ] && [ "$(head -n 1 "$folder/stamp")" = "$stamp" ] && \
     grep -q "Program finished normally" "$folder/nextpnr.log" 2>/dev/null; then
    echo "$(basename "$folder"): inputs unchanged, earlier run kept"
    echo "$(basename "$folder"): kept, $(cat "$folder/command.txt" 2>/dev/null)" >> "$record"
    local kept_status
    kept_status=$(sed -n 2p "$folder/stamp")
    return "${kept_status:-0}"
  fi
  rm -rf "$folder"
  mkdir -p "$folder"
  local command=(nextpnr-ecp5 --85k --package CABGA381 --speed 8 --threads "$threads"
    --lpf "$lpf" --json "$json"
    --placer static --router router2 --tmg-ripup "${router_options[@]}" --seed "$seed" "$@" "${extra_options[@]}"
    --post-route flow/post_route.py
    --textcfg "$folder/acam_top.config"
    --report "$folder/report.json"
    -l "$folder/nextpnr.log")
  local line
  line="${PASS_ENV-}ACAM_REPORT_DIR=$folder ${LIMIT:+$LIMIT }${command[*]}"
  echo "$line" > "$folder/command.txt"
  echo "$(basename "$folder"): $line" | tee -a "$record"
  ACAM_REPORT_DIR=$folder ${LIMIT-} "${command[@]}"
  local status=$?
  # A run that finished is kept with its exit status, a missed clock included
  grep -q "Program finished normally" "$folder/nextpnr.log" 2>/dev/null && \
    printf '%s\n%s\n' "$stamp" "$status" > "$folder/stamp"
  return $status
}

# A pass is routed when nextpnr finished and wrote the configuration; a
# missed clock is its only error then
routed() {
  grep -q "Program finished normally" "$1/nextpnr.log" 2>/dev/null && [ -f "$1/acam_top.config" ]
}

# Stage of a stopped pass, from the last stage heading in its log
stage_of() {
  awk '/Packing IOs/ { stage = "packing" }
       /Running Static placer/ { stage = "placement" }
       /Strict legalising/ { stage = "legalisation" }
       /HPWL after legalise/ { stage = "placement" }
       /Running simulated annealing placer/ { stage = "placement refinement" }
       /Routing globals|Running router2/ { stage = "routing" }
       /Running router1 to check/ { stage = "route check" }
       /Critical path report/ { stage = "timing report" }
       END { print (stage == "" ? "start-up" : stage) }' "$1/nextpnr.log" 2>/dev/null || echo "start-up"
}

# timeout gives 124, or 137 when nextpnr had to be killed after its grace
stopped_by_limit() {
  [ "$1" -eq 124 ] || [ "$1" -eq 137 ]
}

# A pass stopped by its limit is reported with its stage and last log line
report_limit() {
  local folder=$1 number=$2 limit=$3
  local message
  message="pass $number: stopped after $limit s in $(stage_of "$folder"), last line: $(tail -n 1 "$folder/nextpnr.log" 2>/dev/null)"
  echo "$message"
  echo "$message" >> "$record"
  stopped="${stopped:+$stopped; }$message"
}
stopped=

# ============================================================================
# Pass 1
# ============================================================================

# An empty sixth argument places without the floorplan
place_options=()
[ -n "$floorplan" ] && place_options=(--pre-place "$floorplan")

# Pass 1 carries the spares, so that the change passes can start from it.
# The first passes of release 2.2 listed 3 to 10 links (runs/release-2.2),
# so 128 spares leave room for several change passes; a first pass with
# more links places the netlist again in pass 2. Unconnected, a spare takes
# a LUT site and no routing.
spared=$out/acam_top.spares.json
rm -f "$spared" "$spared.part" "$out/spares.txt"
"$python" flow/spares.py --count "$first_spares" "$netlist" "$spared.part" > "$out/spares.txt" && \
  mv "$spared.part" "$spared" || { cat "$out/spares.txt"; exit 1; }
cat "$out/spares.txt"
echo "spared     $(sha256sum "$spared")" | tee -a "$record"

# The first passes of release 2.1 took 16 to 22 minutes, and pass 1 of
# release 2.2 routed in 2 h 10 min to 2 h 31 min with seven other runs beside
# it, so PASS_TIMEOUT (four hours) stops only a pass that has stalled, such
# as a legaliser that finds no site for a cell.
STAMP_FILES=$floorplan LIMIT="timeout -k 60 $pass_timeout" place_and_route "$spared" "$out/pass1" "${place_options[@]}"
route_status=$?
stopped_by_limit "$route_status" && report_limit "$out/pass1" 1 "$pass_timeout"
"$python" scripts/check_hold.py "$out/pass1" --eco "$out/pass1/eco_links.txt" --eco-margin "$eco_margin" --eco-bound \
  > "$out/pass1/hold.txt"
hold_status=$?
last=$out/pass1
echo "pass 1: route $route_status, hold $hold_status"

# ============================================================================
# Pass 2, with more spare LUTs
# ============================================================================

# Where pass 1 listed more links than it has spares, the netlist gets as
# many spares as those links and a margin. The packer names the cells of
# carry chains differently once cells are added to the netlist, so pass 2
# places and routes it afresh, and the change passes start from it.
pass=1
links=$(grep -c . "$out/pass1/eco_links.txt" 2>/dev/null)
links=${links:-0}
if routed "$last" && [ "$hold_status" -eq 1 ] && [ "$links" -gt "$first_spares" ]; then
  spared=$out/acam_top.spares2.json
  rm -f "$spared" "$spared.part"
  "$python" flow/spares.py --links "$out/pass1/eco_links.txt" "$netlist" "$spared.part" > "$out/spares2.txt" && \
    mv "$spared.part" "$spared" || { cat "$out/spares2.txt"; exit 1; }
  cat "$out/spares2.txt"
  echo "spared     $(sha256sum "$spared")" | tee -a "$record"
  pass=2
  STAMP_FILES=$floorplan LIMIT="timeout -k 60 $pass_timeout" place_and_route "$spared" "$out/pass2" \
    "${place_options[@]}"
  route_status=$?
  stopped_by_limit "$route_status" && report_limit "$out/pass2" 2 "$pass_timeout"
  "$python" scripts/check_hold.py "$out/pass2" --eco "$out/pass2/eco_links.txt" --eco-margin "$eco_margin" \
    --eco-bound > "$out/pass2/hold.txt"
  hold_status=$?
  last=$out/pass2
  echo "pass 2: route $route_status, hold $hold_status"
fi

# ============================================================================
# Hold engineering change passes
# ============================================================================

# Each pass packs the same netlist, keeps the previous pass's placement and
# makes spares into buffers on every link listed so far (flow/hold_eco.py)
changes=0
: > "$out/eco_links.txt"
while routed "$last" && [ "$hold_status" -eq 1 ] && [ "$changes" -lt "$eco_passes" ]; do
  changes=$((changes + 1))
  pass=$((pass + 1))
  folder=$out/pass$pass
  mkdir -p "$out/links"
  cat "$last/eco_links.txt" >> "$out/eco_links.txt"
  cp "$out/eco_links.txt" "$out/links/pass$pass.txt"
  ACAM_ECO_BELS=$last/bels.csv ACAM_ECO_LINKS=$out/links/pass$pass.txt \
    PASS_ENV="ACAM_ECO_BELS=$last/bels.csv ACAM_ECO_LINKS=$out/links/pass$pass.txt " \
    STAMP_FILES="flow/hold_eco.py $last/bels.csv $out/links/pass$pass.txt" \
    LIMIT="timeout -k 60 $eco_timeout" place_and_route "$spared" "$folder" --pre-place flow/hold_eco.py
  route_status=$?
  stopped_by_limit "$route_status" && report_limit "$folder" "$pass" "$eco_timeout"
  "$python" scripts/check_hold.py "$folder" --eco "$folder/eco_links.txt" --eco-margin "$eco_margin" --eco-bound \
    > "$folder/hold.txt"
  hold_status=$?
  last=$folder
  "$python" scripts/check_buffers.py "$folder" > "$folder/buffers.txt"
  echo "pass $pass: route $route_status, hold $hold_status, $(head -n 1 "$folder/buffers.txt")"
done

# The last pass is the result
for file in acam_top.config report.json nextpnr.log hold.txt; do
  if [ -f "$last/$file" ]; then cp "$last/$file" "$out/$file"; else rm -f "$out/$file"; fi
done
for file in "$last"/*.csv "$last"/*.txt; do
  [ -f "$file" ] && cp "$file" "$out/"
done
echo "$last" > "$out/final_pass.txt"

# ============================================================================
# Pack
# ============================================================================

pack_status=1
rm -f "$out/acam_top.bit"
if [ -f "$out/acam_top.config" ]; then
  ecppack --compress "$out/acam_top.config" "$out/acam_top.bit"
  pack_status=$?
fi
{
  echo "result     $(basename "$last")"
  for file in "$out/acam_top.config" "$out/acam_top.bit"; do
    [ -f "$file" ] && echo "sha256     $(sha256sum "$file")"
  done
} | tee -a "$record"

# ============================================================================
# Figures
# ============================================================================

"$python" scripts/placement_png.py "$out/placement.csv" "$out/placement.png"
rm -f "$out/crossing_list.txt"
"$python" scripts/check_crossings.py "$netlist" --list "$out/crossing_list.txt" > "$out/crossing_check.txt"
"$python" scripts/timing_summary.py "$out"
summary_status=$?
cat "$out/hold.txt"

# Port registers and pad delays, and the spares made buffers
"$python" scripts/check_io.py "$out" > "$out/io.txt"
io_status=$?
tail -n 3 "$out/io.txt"
"$python" scripts/check_buffers.py "$out" > "$out/buffers.txt"
buffers_status=$?
cat "$out/buffers.txt"

echo "route $route_status, pack $pack_status, timing and crossings $summary_status, hold $hold_status ($(basename "$last")), io $io_status, buffers $buffers_status"
[ -n "$stopped" ] && echo "FAIL time limit: $stopped"
[ -z "$stopped" ] && [ "$route_status" -eq 0 ] && [ "$pack_status" -eq 0 ] && [ "$summary_status" -eq 0 ] && [ "$hold_status" -eq 0 ] && \
  [ "$io_status" -eq 0 ] && [ "$buffers_status" -eq 0 ]
