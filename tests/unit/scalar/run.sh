#!/bin/sh
# =============================================================================
# run.sh  Build and run the scalar unit testbenches
# =============================================================================

set -e
cd "$(dirname "$0")/../../.."

BUILD=build/scalar
RTL="tb/cells/qru_cell_models.sv rtl/qru_pkg.sv rtl/qru_clock_gate.sv rtl/qru_lzc.sv rtl/qru_invsqrt.sv rtl/qru_recip.sv rtl/qru_scalar.sv"
VERILATOR="verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --x-initial unique"
TONES=${TONES:-4000}

python3 tests/unit/scalar/gen_vectors.py $BUILD/vectors --tones "$TONES"

$VERILATOR --top-module tb_qru_roots -Mdir $BUILD/roots -o tb_qru_roots \
  $RTL tests/unit/scalar/tb_qru_roots.sv > $BUILD/roots.log 2>&1
$BUILD/roots/tb_qru_roots +vectors=$BUILD/vectors | tee $BUILD/roots.out
grep -q "^PASS" $BUILD/roots.out

for lanes in 4 3; do
  $VERILATOR +define+QRU_LANES=$lanes --top-module tb_qru_scalar -Mdir $BUILD/lanes$lanes -o tb_qru_scalar \
    $RTL tests/unit/scalar/tb_qru_scalar.sv > $BUILD/lanes$lanes.log 2>&1
  $BUILD/lanes$lanes/tb_qru_scalar +vectors=$BUILD/vectors +verilator+seed+$lanes | tee $BUILD/lanes$lanes.out
  grep -q "^PASS" $BUILD/lanes$lanes.out
done
