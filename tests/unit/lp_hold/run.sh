#!/bin/sh
# Held macro read data, in Verilator and the simulator: run.sh [--fault] [requant|fifo|txfifo|align]...
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/lp_hold
rtl=${RTL_DIR:-$root/build/lp/src/rtl}
tools=${TOOLS_DIR:-$root/tools}
out=${BUILD_DIR:-$root/build/lp}/unit_hold

models=$rtl/models
if [ "$1" = "--fault" ]; then
  models=""
  out=$out/fault
  shift
fi
benches=${*:-"requant fifo txfifo align"}
mkdir -p "$out"

# The simulator reads the kit's clock gate in place, Verilator a stand-in.
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

sources() {
  case $1 in
    requant)
      files="$rtl/psl_requant_loop.sv $rtl/psl_requant_lane.sv $rtl/psl_requant.sv $rtl/psl_sram_256x64.sv"
      model=fakeram_256x64.sv ;;
    fifo)
      files="$rtl/psl_sync.sv $rtl/psl_async_fifo.sv $rtl/psl_regfile_64x64.sv $rtl/psl_crc32.sv $rtl/psl_deframer.sv"
      model=fakeregfile_64x64.sv ;;
    txfifo)
      files="$rtl/psl_sync.sv $rtl/psl_async_fifo.sv $rtl/psl_regfile_64x64.sv $rtl/psl_crc32.sv $rtl/psl_packer.sv"
      files="$files $rtl/psl_link_tx.sv"
      model=fakeregfile_64x64.sv ;;
    align)
      files="$rtl/psl_sram_256x128.sv $rtl/psl_align_bank.sv"
      model=fakeram_256x128.sv ;;
    *)
      echo "unknown bench $1" >&2
      return 1 ;;
  esac
}

# The simulators may print a line of their own after the verdict. A run that
# ends without one, after a failed build for example, has no verdict.
verdict() {
  if grep -q "^BENCH FAIL$" "$1"; then
    echo "BENCH FAIL"
  elif grep -qx "BENCH PASS" "$1"; then
    echo "BENCH PASS"
  else
    echo "no verdict"
  fi
}

status=0
for bench in $benches; do
  sources "$bench" || { status=1; continue; }
  if [ -n "$models" ]; then
    files="$files $models/$model"
  else
    files="$files $here/hold_fault_models.sv"
  fi
  files="$here/tb_${bench}_hold.sv $here/gated_clock_check.sv $rtl/psl_macro_clock_gate.sv $files"
  work=$out/$bench
  mkdir -p "$work/verilator" "$work/sim"

  if verilator --binary --timing --assert -j 1 -Wno-fatal -Wno-lint -Wno-style --top-module "tb_${bench}_hold" \
      -Mdir "$work/verilator" $files "$here/ICGx5_ASAP7_75t_R.sv" > "$work/verilator/build.log" 2>&1; then
    "$work/verilator/Vtb_${bench}_hold" +verilator+quiet > "$work/verilator.log" 2>&1
  else
    echo "build failed, see $work/verilator/build.log" > "$work/verilator.log"
  fi
  result=$(verdict "$work/verilator.log")
  grep -E "^(ERROR|[a-z]+ (checked|with)|cycles|reads|words|items|predictions)" "$work/verilator.log" | head -n 8 | sed "s/^/  /"
  echo "$bench Verilator: $result"
  [ "$result" = "BENCH PASS" ] || status=1

  (cd "$work/sim" && "$tools/sim.sh" --top "tb_${bench}_hold" $files -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v") \
    > "$work/sim.log" 2>&1
  result=$(verdict "$work/sim.log")
  grep -E "^ERROR" "$work/sim.log" | head -n 3 | sed "s/^/  /"
  echo "$bench simulator: $result"
  [ "$result" = "BENCH PASS" ] || status=1
done

if [ $status -eq 0 ]; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
fi
exit $status
