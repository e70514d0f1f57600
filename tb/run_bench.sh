#!/usr/bin/env bash
# =============================================================================
# run_bench.sh  Build and run the qru testbench with Verilator
# =============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

lanes=3
jobs=4
rtl_folder=rtl
random_init=""
only=""
chosen=""
extra=()
while [ $# -gt 0 ]; do
  case "$1" in
    --lanes)       lanes=$2; shift 2 ;;
    --jobs)        jobs=$2; shift 2 ;;
    --rtl)         rtl_folder=$2; shift 2 ;;
    --random-init) random_init="+verilator+rand+reset+2"; shift ;;
    --only)        only=$2; shift 2 ;;
    --run)         chosen=$2; shift 2 ;;
    +*)            extra+=("$1"); shift ;;
    *)             echo "usage: $0 [--lanes 3|4] [--jobs N] [--rtl FOLDER] [--random-init] [--only NAME] [--run "+PLUSARGS"] [+plusarg ...]" >&2; exit 2 ;;
  esac
done

# -----------------------------------------------------------------------------
# Sources and runs
# -----------------------------------------------------------------------------

if [ -f design.json ]; then
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
else
  rtl=(rtl/qru_pkg.sv rtl/qru_clock_gate.sv rtl/qru_sram_256x128.sv rtl/qru_sram_256x64.sv
       rtl/qru_sram_64x256.sv rtl/qru_bank_ctrl.sv rtl/qru_colbuf_ctrl.sv rtl/qru_ingress.sv
       rtl/qru_egress.sv rtl/qru_lzc.sv rtl/qru_invsqrt.sv rtl/qru_recip.sv rtl/qru_scalar.sv
       rtl/qru_lane.sv rtl/qru_lane_array.sv rtl/qru_sequencer.sv rtl/qru.sv)
  runs=("+test=workload" "+test=backpressure +seed=1" "+test=backpressure +seed=1 +kit_memories"
        "+test=backpressure +seed=2 +kit_memories" "+test=edges" "+test=review" "+test=malformed" "+test=colbuf"
        "+test=colbuf_stale" "+test=pass_through" "+test=reset" "+test=stall_reset")
fi

# One run instead of the sign-off list
if [ -n "$chosen" ]; then
  runs=("$chosen")
fi

# Another copy of the RTL, such as a hand-made mutant, replaces rtl/ file by file
rtl=("${rtl[@]/#rtl\//$rtl_folder/}")

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

build=build/bench/lanes$lanes
if [ "$rtl_folder" != rtl ]; then
  build=build/bench/$(echo "$rtl_folder" | tr -c 'A-Za-z0-9\n' '_').lanes$lanes
fi
mkdir -p "$build"
defines=("+define+QRU_LANES=$lanes")

echo "building $build"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
       -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j "$jobs" \
       --top-module qru_tb -Itb -I"$rtl_folder" "${defines[@]}" --Mdir "$build/obj" -o qru_tb \
       "${rtl[@]}" tb/macros/*.sv tb/cells/qru_cell_models.sv tb/qru_tb.sv > "$build/build.log" 2>&1; then
  grep -m 10 "%Error" "$build/build.log" || tail -20 "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

failed=0
total=0
printf "%-28s %-6s %8s %8s  %s\n" run result wall_s cpu_s figures
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  if [ -n "$only" ] && [[ "$name" != *"$only"* ]]; then
    continue
  fi
  # A plusarg may hold a path, such as +cases=FOLDER, which must not split the log name
  log="$build/run.$(echo "$name" | tr '/' '_').log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/qru_tb" +verilator+seed+1 $random_init $entry "${extra[@]}" +period_ns=0.889 > "$log" 2>&1 || true
  wall=$(echo "$(date +%s.%N) - $start" | bc)
  cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log")
  total=$(echo "$total + $wall" | bc)
  verdict=$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$' "$log" | tail -1 || true)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
    result=pass
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  figures=$(grep '^FIGURE ' "$log" | sed 's/^FIGURE //' | paste -sd ' ' - || true)
  printf "%-28s %-6s %8.2f %8s  %s\n" "$name" "$result" "$wall" "${cpu:--}" "$figures"
done
printf "total wall time %.1f s, %d failed, logs in %s\n" "$total" "$failed" "$build"
[ "$failed" -eq 0 ]
