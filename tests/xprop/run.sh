#!/bin/sh
# Four-state reset check of the top: xprop/run.sh [SIMULATOR ARGS]
# RTL_DIR points the run at another copy of the RTL, BUILD_DIR moves its output.
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/xprop}/run
mkdir -p "$out"
out=$(cd "$out" && pwd)
rtl=$(cd "${RTL_DIR:-$root/rtl}" && pwd)
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

# The kit's own clock gate model stands in for the cell, read as a library.
files=$(ls "$rtl"/*.sv "$rtl"/models/*.sv)
files="$files $root/tests/xprop/xprop_tb.sv"

(cd "$out" && timeout 300 "$root/tools/sim.sh" -nospecify --timescale 1ns/1ps --threads 2 --build-threads 2 \
  --top xprop_tb $files -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  -v "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  -v "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" "$@") > "$out/sim.log" 2>&1
sim_status=$?

grep -E "^(ERROR|BENCH)|: (all resets|core_rst_n|assertions)|samples" "$out/sim.log" | head -n 40
echo "simulator exit $sim_status, log $out/sim.log"

# The simulator may print a line of its own after the verdict.
if [ $sim_status -eq 0 ] \
  && grep -E "^BENCH (PASS|FAIL)$" "$out/sim.log" | tail -n 1 | grep -qx "BENCH PASS" \
  && ! grep -q "^BENCH FAIL" "$out/sim.log"; then
  echo "BENCH PASS"
  exit 0
fi
echo "BENCH FAIL"
exit 1
