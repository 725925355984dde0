#!/bin/sh
# Synthesize psl_occ alone at the slow corner and run the controller testbench
# on the netlist with the kit's cell models, in the simulator and in Icarus.
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
out=${BUILD_DIR:-$root/build/regs}/occ_gates
rtl=${RTL_DIR:-$root/rtl}
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"

gatesyn --top psl_occ --threads 2 --same-polarity \
  --lib "$lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" \
  --lib "$lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz" \
  --lib "$lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz" \
  --lib "$lib/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz" \
  --lib "$lib/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz" \
  -o "$out/psl_occ_synth.v" \
  "$rtl/psl_sync.sv" "$rtl/psl_clock_gate.sv" "$rtl/psl_clock_mux.sv" \
  "$rtl/psl_occ_clock_or.sv" "$rtl/psl_occ.sv" > "$out/synth.log" 2>&1 \
  || { cat "$out/synth.log"; echo "BENCH FAIL"; exit 1; }

models="$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v $cells/asap7sc7p5t_AO_RVT_TT_201020.v
  $cells/asap7sc7p5t_OA_RVT_TT_201020.v"

status=0
verdict() {
  grep -E "^BENCH (PASS|FAIL)$" "$1" | tail -n 1 | grep -qx "BENCH PASS" && ! grep -q "^BENCH FAIL" "$1"
}

# the simulator, four states from X, cell timing checks off
"$root/tools/sim.sh" -nospecify --top occ_tb "$root/tests/occ/occ_tb.sv" "$out/psl_occ_synth.v" \
  $(for m in $models; do printf -- '-v %s ' "$m"; done) > "$out/sim.log" 2>&1 || true
echo "netlist, simulator: $(grep -E '^BENCH' "$out/sim.log" | tail -n 1)"
verdict "$out/sim.log" || status=1

# Icarus
iverilog -g2012 -s occ_tb -o "$out/occ_gates.vvp" "$root/tests/occ/occ_tb.sv" "$out/psl_occ_synth.v" \
  $models > "$out/icarus_build.log" 2>&1 || true
vvp -n "$out/occ_gates.vvp" > "$out/icarus.log" 2>&1 || true
echo "netlist, Icarus: $(grep -E '^BENCH' "$out/icarus.log" | tail -n 1)"
verdict "$out/icarus.log" || status=1

if [ $status -eq 0 ]; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
fi
exit $status
