#!/usr/bin/env bash
# =============================================================================
# four_state.sh  Four-state reset simulation of the RTL in Icarus
# =============================================================================
#
# Usage: checks/four_state.sh [CASE.in]
# QRU_ROOT selects another source tree (default: this checkout), QRU_LANES_LIST
# the lane counts to run (default: "4 3").

set -uo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
root=$(cd "${QRU_ROOT:-$repo}" && pwd)
stream=$(realpath -m "${1:-$root/tests/cases/edges.in}")
out=$repo/build/checks/four_state

fail() {
  echo "FAIL four_state: $*"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog not found"
[ -f "$stream" ] || fail "no stream file $stream"
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json") \
  || fail "cannot read $root/design.json"
[ "${#sources[@]}" -gt 0 ] || fail "design.json lists no files"

# -----------------------------------------------------------------------------
# RTL copy that Icarus accepts
# -----------------------------------------------------------------------------

# Icarus 13 has no concurrent assertions, and -gno-assertions still fails to
# parse |-> and $past, so they are stripped here and only in this copy. The
# RTL's assertions are therefore not checked by this run (the bench checks
# them in Verilator). Line numbers are kept.
#
# Two constructs that Icarus rejects are rewritten as well, with the same
# four-state behaviour: a conditional of two enum constants assigned to an
# enum variable gets an explicit cast to the variable's type, and the
# pick(file, index) function of the lane array, whose unpacked array argument
# Icarus cannot pass, is expanded in place.
rm -rf "$out"
mkdir -p "$out/rtl"
copies=()
stripped=0
for source in "${sources[@]}"; do
  [ -f "$root/$source" ] || fail "missing source $source"
  copy=$out/rtl/$(basename "$source")
  perl -0pe '
    $n += s{(\b\w+\s*:\s*)?\b(assert|assume|cover)\s+property\b.*?;}{"\n" x ($& =~ tr/\n//)}gse;
    my %type;
    while (/^\s*(\w+_t)\s+(\w+)\s*;/mg) { $type{$2} = $1 }
    for my $v (keys %type) {
      s{\b(\Q$v\E\s*(?:<=|=(?!=))\s*)([^;]*\?[^;]*);}{$1$type{$v}\x27($2);}g;
    }
    s{function\s+automatic\s+logic\s*\[31:0\]\s*pick\s*\(.*?endfunction}{"\n" x ($& =~ tr/\n//)}se;
    s{\bpick\((\w+),\s*(\w+)\)}{(($2) < 16 ? $1\[$2\] : 32\x27d0)}g;
    END { print STDERR "$n\n" }
  ' "$root/$source" > "$copy" 2> "$out/strip.count" || fail "cannot prepare $source"
  stripped=$((stripped + $(cat "$out/strip.count")))
  copies+=("$copy")
done
grep -l -E '\b(assert|assume|cover)\s+property\b' "${copies[@]}" && fail "assertions left in the Icarus copy"
echo "four_state: $stripped concurrent assertions left out of the Icarus copy"

# -----------------------------------------------------------------------------
# Build and run at each lane count
# -----------------------------------------------------------------------------

models=("$root"/tb/macros/*.sv "$root/tb/cells/qru_cell_models.sv")
failed=0
for lanes in ${QRU_LANES_LIST:-4 3}; do
  image=$out/lanes$lanes.vvp
  log=$out/lanes$lanes.log
  if ! iverilog -g2012 -DQRU_LANES="$lanes" -s four_state_tb -o "$image" \
         "${copies[@]}" "${models[@]}" "$repo/checks/four_state_tb.sv" > "$out/lanes$lanes.build.log" 2>&1; then
    grep -v -e 'sorry: constant selects' -e 'warning:' "$out/lanes$lanes.build.log" | head -20
    fail "Icarus build failed at LANES=$lanes, see $out/lanes$lanes.build.log"
  fi
  (cd "$root" && timeout 600 vvp -n "$image" +case="$stream") > "$log" 2>&1
  status=$?
  grep -E '^(cycle|cycles|s_axis|m_axis|scan_out|FOUR_STATE)' "$log" | sed "s/^/lanes $lanes: /" | head -40
  verdict=$(grep '^FOUR_STATE ' "$log" | tail -1)
  if [ "$status" -ne 0 ] || [ "$verdict" != "FOUR_STATE PASS" ]; then
    echo "lanes $lanes: failed (exit $status), see $log"
    failed=$((failed + 1))
  fi
done

[ "$failed" -eq 0 ] || fail "$failed lane counts with unknown control outputs or no result"
echo "PASS four_state"
