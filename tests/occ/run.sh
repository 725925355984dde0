#!/bin/sh
# Run the clock controller testbench on the RTL in Verilator and in the simulator.
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/regs}/occ_rtl
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$out"
files="$rtl/psl_sync.sv $rtl/psl_clock_gate.sv $rtl/psl_clock_mux.sv $rtl/psl_occ_clock_or.sv
  $rtl/psl_occ.sv $root/tests/occ/occ_tb.sv"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
combinational="-v $cells/asap7sc7p5t_AO_RVT_TT_201020.v -v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  -v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"

# Verilator takes a stand-in for the clock gate cell, the simulator the kit's
# own model. The simulators may print a line of their own after the verdict.
verdict() {
  grep -E "^BENCH (PASS|FAIL)$" "$1" | tail -n 1 | grep -qx "BENCH PASS" && ! grep -q "^BENCH FAIL" "$1"
}
status=0

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module occ_tb -Mdir "$out" \
  $files "$root/tests/occ/ICGx1_ASAP7_75t_R.sv" $combinational > "$out/build.log" 2>&1 \
  && "$out/Vocc_tb" +verilator+quiet "$@" > "$out/verilator.log" 2>&1
grep -E "^(ERROR|BENCH|core|link)" "$out/verilator.log" | head -n 20
echo "Verilator: $(grep -E '^BENCH' "$out/verilator.log" | tail -n 1)"
verdict "$out/verilator.log" || status=1

(cd "$out" && "$root/tools/sim.sh" -nospecify --top occ_tb $files -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" $combinational "$@") > "$out/sim.log" 2>&1
echo "simulator: $(grep -E '^BENCH' "$out/sim.log" | tail -n 1)"
verdict "$out/sim.log" || status=1

if [ $status -eq 0 ]; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
fi
exit $status
