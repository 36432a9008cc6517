#!/usr/bin/env bash
# ============================================================================
# golden.sh   Rebuild and checksum check of the frozen shipping image
# ============================================================================
# Usage: flow/golden.sh check <record> <bitstream>
#        flow/golden.sh rebuild <record> <out folder> <bitstream pattern> <make goal>...
set -uo pipefail

fail() {
  echo "golden: FAIL, $*"
  exit 1
}

# The record holds exactly two lines, "commit <40 hex>" and "sha256 <64 hex>"
read_record() {
  [ -f "$1" ] || fail "record $1 is missing"
  commit=$(awk '$1 == "commit" { print $2 }' "$1")
  sha256=$(awk '$1 == "sha256" { print $2 }' "$1")
  [ "$(wc -l < "$1")" -eq 2 ] || fail "record $1 must hold exactly the commit and sha256 lines"
  [[ $commit =~ ^[0-9a-f]{40}$ ]] || fail "record $1 holds no release commit ($commit)"
  [[ $sha256 =~ ^[0-9a-f]{64}$ ]] || fail "record $1 holds no release checksum ($sha256)"
}

compare() {
  local actual
  actual=$(sha256sum "$1" | cut -d' ' -f1)
  echo "recorded sha256 $sha256"
  echo "bitstream       $actual  $1"
  [ "$actual" = "$sha256" ] || fail "the bitstream differs from the one recorded for commit $commit"
}

mode=${1-}
shift

# ============================================================================
# Checksum of a given bitstream
# ============================================================================

if [ "$mode" = check ]; then
  [ $# -eq 2 ] || fail "usage: flow/golden.sh check <record> <bitstream>"
  read_record "$1"
  [ -f "$2" ] || fail "bitstream $2 is missing"
  compare "$2"
  echo "golden: PASS, $2 is the shipping image of commit $commit"
  exit 0
fi

[ "$mode" = rebuild ] && [ $# -ge 4 ] || \
  fail "usage: flow/golden.sh rebuild <record> <out folder> <bitstream pattern> <make goal>..."
record=$1
out=$2
pattern=$3
shift 3
read_record "$record"

# ============================================================================
# Release tree
# ============================================================================

# A stale result must never pass for a new one
rm -f "$out/shipping.bit"
rm -rf "$out/tree" "$out/home"
mkdir -p "$out/tree" "$out/home"

git cat-file -e "$commit^{commit}" 2>/dev/null || fail "commit $commit is not in this clone"
git archive --format=tar "$commit" | tar -x -C "$out/tree" || fail "git archive of $commit failed"
echo "commit $commit extracted to $out/tree"

# ============================================================================
# Build
# ============================================================================

# The release tree builds with its own Makefile defaults. The environment is
# emptied, because make variables from the calling make (MAKEFLAGS) and the
# flow's own knobs (PNR_OPTIONS, ECO_PASSES) would change the image.
start=$(date +%s)
env -i PATH="$PATH" HOME="$(cd "$out/home" && pwd)" TMPDIR="${TMPDIR:-/tmp}" \
  make -C "$out/tree" "$@" > "$out/build.log" 2>&1
status=$?
echo "make $* in the release tree: exit $status after $(( $(date +%s) - start )) s, log $out/build.log"
if [ $status -ne 0 ]; then
  tail -n 20 "$out/build.log"
  fail "the build of commit $commit failed"
fi

# ============================================================================
# Checksum
# ============================================================================

mapfile -t found < <(cd "$out/tree" && compgen -G "$pattern")
[ ${#found[@]} -eq 1 ] || fail "expected one bitstream matching $pattern in the release tree, found ${#found[@]}"
compare "$out/tree/${found[0]}"

cp "$out/tree/${found[0]}" "$out/shipping.bit"
echo "golden: PASS, commit $commit rebuilds its recorded shipping image, copied to $out/shipping.bit"
