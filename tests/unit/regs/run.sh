#!/bin/sh
# Run the register block testbench in Verilator and in the simulator.
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/regs}/unit_regs
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$out"
# kit cells of the reset synchronizer's bypass, read in place
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells_models="-v $cells/asap7sc7p5t_AO_RVT_TT_201020.v -v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
files="$rtl/psl_sync.sv $rtl/psl_reset_sync.sv $rtl/psl_ahb_regs.sv $rtl/psl_core_regs.sv
  $root/tests/unit/regs/regs_tb.sv"

# The simulators may print a line of their own after the verdict.
verdict() {
  grep -E "^BENCH (PASS|FAIL)$" "$1" | tail -n 1 | grep -qx "BENCH PASS" && ! grep -q "^BENCH FAIL" "$1"
}
status=0

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module regs_tb -Mdir "$out" \
  $files $cells_models > "$out/build.log" 2>&1 \
  && "$out/Vregs_tb" +verilator+quiet "$@" > "$out/verilator.log" 2>&1
grep -E "^(ERROR|BENCH)" "$out/verilator.log" | head -n 20
echo "Verilator: $(grep -E '^BENCH' "$out/verilator.log" | tail -n 1)"
verdict "$out/verilator.log" || status=1

(cd "$out" && "$root/tools/sim.sh" --top regs_tb $files $cells_models "$@") > "$out/sim.log" 2>&1
echo "simulator: $(grep -E '^BENCH' "$out/sim.log" | tail -n 1)"
verdict "$out/sim.log" || status=1

if [ $status -eq 0 ]; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
fi
exit $status
