#!/bin/sh
# link_rst_n alone in mid-frame, swept over core_clk, on the routed block at SS and FF (laypnr, sta, poppy)
# flush_sdf_sim.sh [-D NAME=VALUE]... BACK_END_DIR OUT_DIR [PLUSARG]...
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
timeout_s=${FLUSH_SWEEP_TIMEOUT:-1800}
macros=fakeram_256x128,fakeram_256x64,fakeregfile_64x64

defines=""
while [ "$#" -ge 2 ] && [ "$1" = "-D" ]; do
  defines="$defines -D$2"
  shift 2
done
back_end=$1
out=$2
shift 2
mkdir -p "$out/be"
out=$(cd "$out" && pwd)
cd "$root"

fail() {
  echo "$1"
  echo "BENCH FAIL"
  exit 1
}

# routed block, copied
rm -f "$out/be/10_eco.v" "$out/be/10_eco.odb"
cp "$back_end/10_eco.v" "$back_end/10_eco.odb" "$out/be/" || fail "no routed block in $back_end"

# parasitics and delays, with the controllers' scripts
OCC_SDF_DIR=$out laypnr -threads 2 -exit tests/occ/occ_extract.tcl > "$out/extract.log" 2>&1 \
  || fail "extraction failed, see $out/extract.log"
for corner in SS FF; do
  rm -f "$out/organza_psl_$(echo $corner | tr A-Z a-z).sdf"
  OCC_SDF_DIR=$out OCC_CORNER=$corner sta -no_init -threads 2 -exit tests/occ/occ_write_sdf.tcl \
    > "$out/sdf_$corner.log" 2>&1 && grep -q "^SDF $corner" "$out/sdf_$corner.log" \
    || fail "SDF at $corner failed, see $out/sdf_$corner.log"
done

# the whole block, without its fill cells and taps
python3 tests/netlist_bench/flush_netlist.py --netlist "$out/be/10_eco.v" --models "$cells" --out "$out/sim" \
  || fail "netlist preparation failed"

# One run: corner, log, plusargs. SS takes the late delays and FF the early
# ones. The SRAM models are the RTL's own, timed at their pins. Timing checks
# report only, to tchk_<corner>.txt.
simulate() {
  corner=$1
  log=$2
  shift 2
  side=max
  [ "$corner" = ff ] && side=min
  (cd "$out/sim" && timeout "$timeout_s" poppy sim --threads 2 --build-threads 2 --timescale 1ns/1ps $defines \
    --top flush_sdf_tb "$root/tests/netlist_bench/flush_sdf_tb.sv" flush_netlist.v \
    "$root/rtl/models/fakeram_256x128.sv" "$root/rtl/models/fakeram_256x64.sv" \
    "$root/rtl/models/fakeregfile_64x64.sv" -v flush_cells.v \
    -sdf "$side:flush_sdf_tb.dut=../organza_psl_$corner.sdf" -sdf_macro $macros \
    -tchk_report "../tchk_$corner.txt" "$@") < /dev/null > "$log" 2>&1
  echo $? > "$log.status"
}

annotated() {
  grep -q "^\[sdf\].*(0 not found, 0 CELLTYPE mismatch).*0 unresolved.*parse errors 0" "$1" \
    && grep -Eq "macro shells: ([1-9][0-9]*)/\1 matched" "$1"
}

# both corners side by side, two threads each
start=$(date +%s)
for corner in ss ff; do
  rm -f "$out/$corner.log" "$out/$corner.log.status" "$out/tchk_$corner.txt"
  simulate $corner "$out/$corner.log" "$@" &
done
wait
seconds=$(($(date +%s) - start))

status=0
for corner in ss ff; do
  log=$out/$corner.log
  sim_status=$(cat "$log.status" 2>/dev/null || echo missing)
  grep -E "^(ERROR|LANES|warm-up|flushes|failed flushes)" "$log" | cut -c1-300 | head -n 40
  verdict=$(grep -E "^BENCH (PASS|FAIL)$" "$log" | tail -n 1)
  failed=$(grep -c "^ERROR.*: flush at edge" "$log")
  others=$(grep "^ERROR" "$log" | grep -vc ": flush at edge")
  total=$(sed -n 's/^flushes with .*: [0-9]* of \([0-9]*\)$/\1/p' "$log" | tail -n 1)
  if ! annotated "$log"; then
    grep "^\[sdf\]" "$log" | cut -c1-300
    echo "$corner: BENCH FAIL, SDF annotation incomplete, see $log"
    status=1
  elif [ "$sim_status" = 124 ]; then
    echo "$corner: BENCH FAIL, no verdict, stopped after $timeout_s s"
    status=1
  elif [ -z "$verdict" ] || [ -z "$total" ] || [ "$sim_status" != 0 ]; then
    tail -n 5 "$log"
    echo "$corner: BENCH FAIL, no verdict, simulator exit $sim_status"
    status=1
  elif [ "$verdict" = "BENCH PASS" ] && [ "$failed" -eq 0 ] && [ "$others" -eq 0 ]; then
    echo "$corner: BENCH PASS, 0 of $total flushes failed, $(grep "^\[tchk\]" "$log" | sed 's/^\[tchk\] //')"
  else
    echo "$corner: BENCH FAIL, $failed of $total flushes failed, $others other errors"
    status=1
  fi
done
echo "both corners in $seconds s"

if [ $status -eq 0 ]; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
fi
exit $status
