#!/usr/bin/env bash
# =============================================================================
# scan_flush.sh  Scan shift simulation of a netlist, Verilator
# =============================================================================
#
# Usage: checks/scan_flush.sh NETLIST.v [OUTPUT_DIR]
# Cell models are built from the ASAP7 Liberty in $FLOW_HOME at run time, and
# the memories use the models in tb/macros.

set -uo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath -m "${1:-}")
out=$(realpath -m "${2:-$repo/build/checks/scan_flush}")
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

fail() {
  echo "FAIL scan_flush: $*"
  exit 1
}

[ -n "${1:-}" ] || fail "no netlist given"
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -d "$lib_dir" ] || fail "no ASAP7 Liberty in $lib_dir"
for tool in yosys verilator python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
rm -rf "$out"
mkdir -p "$out"

# Typical corner, every flavour, plus the memories for their pin directions
libraries=()
for group in SEQ SIMPLE INVBUF AO OA; do
  for flavour in LVT SLVT RVT; do
    libraries+=($(ls "$lib_dir"/asap7sc7p5t_${group}_${flavour}_TT_nldm_2*.lib* 2> /dev/null))
  done
done
[ "${#libraries[@]}" -eq 15 ] || fail "expected 15 Liberty files in $lib_dir, found ${#libraries[@]}"
memories=("$lib_dir"/fakeram*.lib)

# -----------------------------------------------------------------------------
# Chains from the netlist
# -----------------------------------------------------------------------------

yosys -q -l "$out/read.log" -p "read_liberty -lib ${libraries[*]} ${memories[*]}; read_verilog $netlist;
  hierarchy -top qru; write_json $out/netlist.json" > /dev/null 2>&1 \
  || fail "Yosys cannot read the netlist, see $out/read.log"
python3 "$repo/checks/scan_trace.py" "$out/netlist.json" "$out" qru | tee "$out/trace.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "chains broken in the netlist"

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

# read_liberty models every cell but the clock gates, which have only a
# state_function: those are written here, latch open while CLK is low.
yosys -q -l "$out/models.log" -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $out/cells.v" \
  > /dev/null 2>&1 || fail "Yosys cannot build models from Liberty, see $out/models.log"
while read -r cell; do
  if grep -q "^module $cell(" "$out/cells.v" || grep -q "^module $cell\b" "$repo"/tb/macros/*.sv; then
    continue
  fi
  if [[ $cell == ICG*_ASAP7_75t_* ]]; then
    cat >> "$out/cells.v" <<EOF
module $cell(CLK, ENA, SE, GCLK);
  input CLK, ENA, SE;
  output GCLK;
  reg enable_latched;
  always @* if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF
  elif grep -qx "$cell" "$out/unconnected.txt"; then
    printf 'module %s();\nendmodule\n' "$cell" >> "$out/cells.v"
  else
    fail "no model for cell $cell"
  fi
done < "$out/celltypes.txt"

# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------

# The C++ is compiled without optimisation: the run takes seconds, while the
# build of a full-size netlist takes minutes.
start=$(date +%s)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
       --x-initial unique -j 4 -CFLAGS -O0 --top-module scan_flush_tb -I"$out" \
       --Mdir "$out/obj" -o scan_flush_tb \
       "$out/cells.v" "$repo"/tb/macros/*.sv "$netlist" "$repo/checks/scan_flush_tb.sv" \
       > "$out/build.log" 2>&1; then
  grep -m 10 '%Error' "$out/build.log"
  fail "Verilator build failed, see $out/build.log"
fi
echo "scan_flush: built in $(( $(date +%s) - start )) s"

"$out/obj/scan_flush_tb" +verilator+seed+7 +verilator+rand+reset+2 +scan_shift > "$out/run.log" 2>&1
status=$?
grep -E '^(chain|SCAN_FLUSH)' "$out/run.log"
verdict=$(grep '^SCAN_FLUSH ' "$out/run.log" | tail -1)
[ "$status" -eq 0 ] || fail "simulation exited with $status, see $out/run.log"
[ "$verdict" = "SCAN_FLUSH PASS" ] || fail "${verdict#SCAN_FLUSH FAIL: }"
echo "PASS scan_flush"
