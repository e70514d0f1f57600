#!/bin/sh
# =============================================================================
# run_core.sh  Build and run the lane unit test at both lane counts
# =============================================================================

set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=$ROOT/build/core/unit
HERE=$ROOT/tests/unit/core
LANE_FILE=${LANE_FILE:-$ROOT/rtl/qru_lane.sv}
mkdir -p "$BUILD"

status=0
for lanes in 3 4; do
  verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style --x-initial unique --timescale 1ns/1ps \
    -DQRU_LANES=$lanes --top-module tb_core_lane -Mdir "$BUILD/obj_lane$lanes" -o tb_core_lane \
    "$ROOT/rtl/qru_pkg.sv" "$ROOT/rtl/qru_clock_gate.sv" "$ROOT/tb/cells/qru_cell_models.sv" "$LANE_FILE" \
    "$HERE/tb_core_lane.sv" > "$BUILD/build_lane$lanes.log" 2>&1 || { tail -20 "$BUILD/build_lane$lanes.log"; exit 1; }
  "$BUILD/obj_lane$lanes/tb_core_lane" +verilator+seed+$lanes > "$BUILD/run_lane$lanes.log" 2>&1 || true
  grep "tb_core_lane:" "$BUILD/run_lane$lanes.log" || true
  grep -q "^TEST PASS" "$BUILD/run_lane$lanes.log" || status=1
done
[ "$status" -eq 0 ] && echo "core unit tests pass" || echo "core unit tests FAIL"
exit $status
