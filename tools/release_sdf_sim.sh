#!/bin/sh
# hreadyout across the release of hresetn on the routed block at SS and FF (laypnr, sta, poppy)
# release_sdf_sim.sh BACK_END_DIR OUT_DIR
root=$(cd "$(dirname "$0")/.." && pwd)
back_end=$1
out=$2
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out/be"
out=$(cd "$out" && pwd)
cd "$root"

fail() {
  echo "$1"
  echo "BENCH FAIL"
  exit 1
}

# routed block, copied
cp "$back_end/10_eco.v" "$back_end/10_eco.odb" "$out/be/" || fail "no routed block in $back_end"

# parasitics and delays, with the controllers' scripts
OCC_SDF_DIR=$out laypnr -threads 2 -exit tests/occ/occ_extract.tcl > "$out/extract.log" 2>&1 \
  || fail "extraction failed, see $out/extract.log"
for corner in SS FF; do
  OCC_SDF_DIR=$out OCC_CORNER=$corner sta -no_init -threads 2 -exit tests/occ/occ_write_sdf.tcl \
    > "$out/sdf_$corner.log" 2>&1 && grep -q "^SDF $corner" "$out/sdf_$corner.log" \
    || fail "SDF at $corner failed, see $out/sdf_$corner.log"
done

# hreadyout's cone, as built and with the gate of release 1.3
python3 tests/netlist_bench/release_cone.py --netlist "$out/be/10_eco.v" --models "$cells" --out "$out/cone" \
  --sdf "$out/organza_psl_ss.sdf" "$out/organza_psl_ff.sdf" || fail "cone extraction failed"
python3 tests/netlist_bench/release_cone.py --ready-fault --netlist "$out/be/10_eco.v" --models "$cells" \
  --out "$out/ready_fault" --sdf "$out/organza_psl_ss.sdf" "$out/organza_psl_ff.sdf" || fail "cone extraction failed"

# One run: folder, corner, log. SS takes the late delays and FF the early ones.
simulate() {
  side=max
  [ "$2" = ff ] && side=min
  (cd "$1" && poppy sim --threads 1 --build-threads 2 --top release_sdf_tb "$root/tests/netlist_bench/release_sdf_tb.sv" \
    release_cone.v -v release_cells.v -sdf "$side:release_sdf_tb.dut=organza_psl_$2.sdf") > "$3" 2>&1
}

annotated() {
  grep -q "^\[sdf\].*(0 not found, 0 CELLTYPE mismatch).*0 unresolved.*parse errors 0" "$1"
}

passed() {
  annotated "$1" && grep -q "^\[tchk\].*: 0 violation" "$1" \
    && grep -E "^BENCH (PASS|FAIL)$" "$1" | tail -n 1 | grep -qx "BENCH PASS" && ! grep -q "^BENCH FAIL" "$1"
}

status=0
for corner in ss ff; do
  simulate "$out/cone" $corner "$out/$corner.log"
  grep -E "^(ERROR|releases|FIGURE)" "$out/$corner.log" | head -n 12
  if passed "$out/$corner.log"; then
    echo "$corner: BENCH PASS"
  else
    grep -q "^BENCH" "$out/$corner.log" || tail -n 5 "$out/$corner.log"
    echo "$corner: BENCH FAIL"
    status=1
  fi
done

# Negative case at both corners: with release 1.3's gate, hreadyout must fall
# as hresetn rises.
for corner in ss ff; do
  simulate "$out/ready_fault" $corner "$out/${corner}_ready_fault.log"
  if annotated "$out/${corner}_ready_fault.log" && grep -q "^BENCH FAIL" "$out/${corner}_ready_fault.log" \
    && grep -q "^ERROR.*hreadyout 0 after the release" "$out/${corner}_ready_fault.log"; then
    echo "$corner ready fault: BENCH FAIL, as it must ($(grep "^releases" "$out/${corner}_ready_fault.log"))"
  else
    echo "$corner ready fault: not caught"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
fi
exit $status
