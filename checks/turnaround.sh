#!/usr/bin/env bash
# =============================================================================
# turnaround.sh  Projection-to-broadcast turnaround over the bench runs
# =============================================================================
#
# Usage: checks/turnaround.sh [--lanes 3|4] [--limit CYCLES] [--log FILE ...]
# Without --log the bench is built with turnaround_probe.sv bound into the lane
# array and every run of design.json is made. With --log the given run logs
# are judged and nothing is built. The limit is the specification's, 24 cycles.

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

lanes=3
limit=24
logs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --lanes) lanes=$2; shift 2 ;;
    --limit) limit=$2; shift 2 ;;
    --log)   logs+=("$2"); shift 2 ;;
    *)       echo "usage: $0 [--lanes 3|4] [--limit CYCLES] [--log FILE ...]" >&2; exit 2 ;;
  esac
done

fail() {
  echo "FAIL turnaround: $*"
  exit 1
}

[[ "$limit" =~ ^[0-9]+$ ]] || fail "limit $limit is not a cycle count"

# -----------------------------------------------------------------------------
# Build and runs
# -----------------------------------------------------------------------------

if [ "${#logs[@]}" -eq 0 ]; then
  command -v verilator > /dev/null || fail "verilator not found"
  mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
    || fail "cannot read the sources from design.json"
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))') \
    || fail "cannot read the bench runs from design.json"
  [ "${#sources[@]}" -gt 0 ] && [ "${#runs[@]}" -gt 0 ] || fail "design.json lists no sources or no bench runs"

  echo "turnaround: bench at LANES=$lanes"
  out=build/checks/turnaround/lanes$lanes
  rm -rf "$out"
  mkdir -p "$out"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
         -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 2 \
         --top-module qru_tb -Itb -Irtl "+define+QRU_LANES=$lanes" --Mdir "$out/obj" -o qru_tb \
         "${sources[@]}" tb/macros/*.sv tb/cells/qru_cell_models.sv tb/qru_tb.sv \
         checks/turnaround_probe.sv > "$out/build.log" 2>&1; then
    grep -m 10 "%Error" "$out/build.log"
    fail "bench build failed at LANES=$lanes, see $out/build.log"
  fi

  for entry in "${runs[@]}"; do
    name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
    log=$out/run.$name.log
    # shellcheck disable=SC2086
    timeout 300 "$out/obj/qru_tb" +verilator+seed+1 $entry +period_ns=0.889 > "$log" 2>&1
    echo "exit $?" >> "$log"
    logs+=("$log")
  done
fi

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

# A run counts only when the bench passed and the probe printed its line
worst=-1
tones=0
failed=0
printf "%-36s %-6s %6s %5s\n" run bench tones max
for log in "${logs[@]}"; do
  name=$(basename "$log" .log)
  name=${name#run.}
  if [ ! -f "$log" ]; then
    printf "%-36s %-6s %6s %5s\n" "$name" - - -
    echo "no log $log"
    failed=$((failed + 1))
    continue
  fi
  bench=FAIL
  if grep -q "^BENCH PASS" "$log" && ! grep -q -e "BENCH FAIL" -e "%Error" -e "^exit [1-9]" "$log"; then
    bench=pass
  fi
  line=$(grep "^TURNAROUND" "$log" | tail -1)
  if [[ "$line" =~ ^TURNAROUND\ tones\ ([0-9]+)\ max\ ([0-9]+) ]] && [ "${BASH_REMATCH[1]}" -gt 0 ]; then
    run_tones=${BASH_REMATCH[1]}
    run_worst=${BASH_REMATCH[2]}
    printf "%-36s %-6s %6d %5d\n" "$name" "$bench" "$run_tones" "$run_worst"
    tones=$((tones + run_tones))
    [ "$run_worst" -gt "$worst" ] && worst=$run_worst
  else
    printf "%-36s %-6s %6s %5s\n" "$name" "$bench" - -
    echo "no turnaround figure in $log (${line:-no TURNAROUND line})"
    failed=$((failed + 1))
  fi
  [ "$bench" = pass ] || failed=$((failed + 1))
done

[ "$worst" -ge 0 ] || fail "no turnaround was measured"
echo "turnaround max $worst cycles over $tones tones, limit $limit"
[ "$failed" -eq 0 ] || fail "no passing bench or no figure in $failed of ${#logs[@]} runs"
[ "$worst" -le "$limit" ] || fail "turnaround of $worst cycles above the limit of $limit"
echo "PASS turnaround"
