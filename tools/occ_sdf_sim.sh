#!/bin/sh
# Capture protocol on the routed clock controllers at SS and FF (laypnr, sta, poppy)
root=$(cd "$(dirname "$0")/.." && pwd)
back_end=${BACK_END_BUILD:-$root/build/be}
out=${OCC_SDF_DIR:-$root/build/occ_sdf}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out/be"
cd "$root"

fail() {
  echo "$1"
  echo "BENCH FAIL"
  exit 1
}

# routed block, copied
cp "$back_end/10_eco.v" "$back_end/10_eco.odb" "$out/be/" || fail "no routed block in $back_end"

# parasitics and delays
OCC_SDF_DIR=$out laypnr -threads 2 -exit tests/occ/occ_extract.tcl > "$out/extract.log" 2>&1 \
  || fail "extraction failed, see $out/extract.log"
for corner in SS FF; do
  OCC_SDF_DIR=$out OCC_CORNER=$corner sta -no_init -threads 2 -exit tests/occ/occ_write_sdf.tcl \
    > "$out/sdf_$corner.log" 2>&1 && grep -q "^SDF $corner" "$out/sdf_$corner.log" \
    || fail "SDF at $corner failed, see $out/sdf_$corner.log"
done

# controllers cut out of the block
python3 tests/occ/occ_cone.py --netlist "$out/be/10_eco.v" --models "$cells" --out "$out/cone" \
  --sdf "$out/organza_psl_ss.sdf" "$out/organza_psl_ff.sdf" || fail "cone extraction failed"
python3 tests/occ/occ_cone.py --count-fault --netlist "$out/be/10_eco.v" --models "$cells" --out "$out/count_fault" \
  --sdf "$out/organza_psl_ss.sdf" || fail "cone extraction failed"

# One run: folder, corner, log, plusargs. Each corner takes the delays of
# its own side, the late ones at SS and the early ones at FF.
simulate() {
  folder=$1
  corner=$2
  log=$3
  shift 3
  side=max
  [ "$corner" = ff ] && side=min
  (cd "$folder" && poppy sim --threads 1 --build-threads 2 --top occ_sdf_tb "$root/tests/occ/occ_sdf_tb.sv" \
    occ_cone.v -v occ_cells.v -sdf "$side:occ_sdf_tb.dut=organza_psl_$corner.sdf" "$@") > "$log" 2>&1
}

annotated() {
  grep -q "^\[sdf\].*(0 not found, 0 CELLTYPE mismatch).*0 unresolved.*parse errors 0" "$1"
}

passed() {
  annotated "$1" && grep -q "^\[tchk\].*: 0 violation" "$1" \
    && grep -E "^BENCH (PASS|FAIL)$" "$1" | tail -n 1 | grep -qx "BENCH PASS" && ! grep -q "^BENCH FAIL" "$1"
}

status=0
simulate "$out/cone" ss "$out/ss.log"
simulate "$out/cone" ff "$out/ff.log"
for corner in ss ff; do
  grep -E "^(ERROR|core|link|hclk|scan_en|phase)" "$out/$corner.log" | head -n 12
  if passed "$out/$corner.log"; then
    echo "$corner: BENCH PASS"
  else
    grep -q "^BENCH" "$out/$corner.log" || tail -n 5 "$out/$corner.log"
    echo "$corner: BENCH FAIL"
    status=1
  fi
done

# Negative cases at SS: a controller that counts one pulse, and a tester
# that moves scan_en 0.1 ns before a rise of scan_clk. Each must fail, and for
# its own reason.
simulate "$out/count_fault" ss "$out/ss_count_fault.log"
if annotated "$out/ss_count_fault.log" && grep -q "^BENCH FAIL" "$out/ss_count_fault.log" \
  && grep -q "core: 1 functional pulses in a capture" "$out/ss_count_fault.log"; then
  echo "count fault: BENCH FAIL, as it must ($(grep -c '^ERROR' "$out/ss_count_fault.log") errors)"
else
  echo "count fault: not caught"
  status=1
fi
simulate "$out/cone" ss "$out/ss_late_scan_en.log" +late_scan_en
if annotated "$out/ss_late_scan_en.log" && grep -q "^BENCH FAIL" "$out/ss_late_scan_en.log" \
  && grep -q "shift pulses lost or added" "$out/ss_late_scan_en.log"; then
  echo "late scan_en: BENCH FAIL, as it must ($(grep -c '^ERROR' "$out/ss_late_scan_en.log") errors)"
else
  echo "late scan_en: not caught"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
fi
exit $status
