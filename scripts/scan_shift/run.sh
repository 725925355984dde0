#!/bin/sh
# Scan shift simulation: run.sh NETLIST CHAIN_LIST OUT_DIR
set -u
here=$(cd "$(dirname "$0")" && pwd)
netlist=$1
chains=$2
out=$3
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"

fail() {
  echo "$1" >&2
  echo "FAIL"
  exit 1
}

for file in "$netlist" "$chains"; do
  [ -s "$file" ] || fail "missing input $file"
done

python3 "$here/scan_shift.py" prepare "$netlist" "$out/netlist.v" || fail "netlist preparation failed"

# Twice the longest chain: one pass fills the chains, the second is compared.
longest=$(awk '$1 == "chain" && $5 > n { n = $5 } END { print n + 0 }' "$chains")
[ "$longest" -gt 0 ] || fail "no chain in $chains"
cycles=$((2 * longest + 40))

# The kit's models are read in place, RVT only
rm -f "$out/shift_trace.txt"
"$here/../../tools/sim.sh" --top scan_shift_tb -nospecify \
  "$here/scan_shift_tb.sv" "$here/cell_models.v" "$out/netlist.v" \
  -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  -v "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  -v "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  -v "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" \
  +cycles=$cycles +trace="$out/shift_trace.txt" > "$out/sim.log" 2>&1 \
  || { tail -20 "$out/sim.log" >&2; fail "simulation failed"; }
grep -q "^shifted $cycles cycles" "$out/sim.log" || fail "simulation did not finish"

python3 "$here/scan_shift.py" check "$netlist" "$chains" "$out/shift_trace.txt"
