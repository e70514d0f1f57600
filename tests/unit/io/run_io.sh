#!/bin/sh
# =============================================================================
# run_io.sh  Build and run the io unit tests
# =============================================================================

set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=$ROOT/build/io
LANES=${LANES:-4}
HERE=$ROOT/tests/unit/io
mkdir -p "$BUILD"

RTL="$ROOT/rtl/qru_pkg.sv $ROOT/rtl/qru_sram_256x128.sv $ROOT/rtl/qru_sram_256x64.sv
     $ROOT/rtl/qru_sram_64x256.sv $ROOT/rtl/qru_bank_ctrl.sv $ROOT/rtl/qru_colbuf_ctrl.sv
     $ROOT/rtl/qru_ingress.sv $ROOT/rtl/qru_egress.sv $ROOT/rtl/qru_clock_gate.sv
     $ROOT/tb/macros/fakeram_256x128.sv $ROOT/tb/macros/fakeram_256x64.sv
     $ROOT/tb/macros/fakeram7_64x256.sv $ROOT/tb/cells/qru_cell_models.sv"

build() {
  verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style --x-initial unique --timescale 1ns/1ps \
    -DQRU_LANES=$LANES --top-module "$1" -Mdir "$BUILD/obj_$1" -o "$1" $RTL "$HERE/$1.sv" \
    > "$BUILD/build_$1.log" 2>&1 || { cat "$BUILD/build_$1.log"; exit 1; }
}

# Ingress: name seed plusargs
ingress() {
  name=$1
  seed=$2
  shift 2
  python3 "$HERE/io_vectors.py" "$name" "$BUILD/$name.$seed" "$seed"
  "$BUILD/obj_tb_io_ingress/tb_io_ingress" +verilator+rand+reset+2 +verilator+seed+$seed \
    +seed=$seed +dir="$BUILD/$name.$seed" "$@" > "$BUILD/$name.$seed/run.log" 2>&1 \
    || { tail -20 "$BUILD/$name.$seed/run.log"; echo "FAIL ingress $name seed $seed"; return 1; }
  sed -n '/RESET/,$p' "$BUILD/$name.$seed/result.log" | grep -v RESET > "$BUILD/$name.$seed/after.log" || true
  if grep -q RESET "$BUILD/$name.$seed/result.log"; then
    result="$BUILD/$name.$seed/after.log"
  else
    result="$BUILD/$name.$seed/result.log"
  fi
  expected="$BUILD/$name.$seed/expected.log"
  case "$*" in
    *fast=1*)
      grep DESC "$expected" > "$BUILD/$name.$seed/expected_desc.log"
      expected="$BUILD/$name.$seed/expected_desc.log"
      ;;
  esac
  if diff -q "$expected" "$result" > /dev/null; then
    echo "PASS ingress $name seed $seed $(grep INGRESS "$BUILD/$name.$seed/run.log")"
  else
    diff "$expected" "$result" | head -10
    echo "FAIL ingress $name seed $seed"
    return 1
  fi
}

# Egress: seed tones plusargs
egress() {
  seed=$1
  tones=$2
  shift 2
  dir="$BUILD/egress.$seed"
  python3 "$HERE/io_vectors.py" egress "$dir" "$seed" "$tones"
  "$BUILD/obj_tb_io_egress/tb_io_egress" +verilator+rand+reset+2 +verilator+seed+$seed \
    +seed=$seed +dir="$dir" +tones=$tones "$@" > "$dir/run.log" 2>&1 \
    || { tail -20 "$dir/run.log"; echo "FAIL egress seed $seed"; return 1; }
  if grep -q "^EGRESS PASS" "$dir/run.log"; then
    echo "PASS egress seed $seed $* $(grep '^EGRESS PASS' "$dir/run.log")"
  else
    tail -10 "$dir/run.log"
    echo "FAIL egress seed $seed"
    return 1
  fi
}

status=0
build tb_io_ingress
[ -f "$HERE/tb_io_egress.sv" ] && build tb_io_egress

ingress rules     1 || status=1
ingress rules     2 +valid=100 +stall=0 +conflict=0 +delay=0 || status=1
ingress rules     3 +valid=50 +stall=30 +conflict=60 +delay=600 || status=1
ingress malformed 4 || status=1
ingress malformed 5 +valid=100 +stall=40 +delay=20 || status=1
ingress random    6 || status=1
ingress random    7 +valid=30 +stall=20 +conflict=80 || status=1
ingress reset     8 +reset_after=1500 || status=1
ingress reset     9 +reset_after=777 +stall=30 || status=1
ingress random   10 +valid=100 +stall=0 +conflict=0 +delay=0 +fast=1 || status=1
ingress pairs    16 +valid=100 +stall=0 +conflict=0 +delay=0 +fast=1 || status=1
ingress pairs    17 +valid=100 +stall=0 +conflict=50 +delay=0 +fast=1 || status=1

if [ -f "$HERE/tb_io_egress.sv" ]; then
  egress 11 24 || status=1
  egress 12 24 +ready=100 || status=1
  egress 13 24 +ready=50 || status=1
  egress 14 24 +ready=90 +dips=1 || status=1
  egress 15 40 +ready=20 +delay=50 || status=1
  egress 16 12 +reset_at=700 || status=1
  egress 17 12 +reset_at=1234 +ready=50 || status=1
  for period in 2 3 4 5 6 7; do
    high=1
    while [ $high -lt $period ]; do
      egress 2$period$high 6 +period=$period +high=$high || status=1
      high=$((high + 1))
    done
  done
fi

[ $status -eq 0 ] && echo "io unit tests: PASS" || echo "io unit tests: FAIL"
exit $status
