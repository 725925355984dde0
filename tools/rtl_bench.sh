#!/bin/sh
# Top testbench on RTL in Verilator and poppy: rtl_bench.sh [-D NAME=VALUE]... OUT_DIR "RTL FILES" "BENCH FILES" "CASES"
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
timeout_s=${RTL_BENCH_TIMEOUT:-1800}
threads=${RTL_BENCH_THREADS:-4}

defines=""
while [ "$1" = "-D" ]; do
  defines="$defines -D$2"
  shift 2
done
out=$1
rtl=$2
bench=$3
cases=$4
mkdir -p "$out"
out=$(cd "$out" && pwd)

fail() {
  echo "$1" >&2
  echo "BENCH FAIL"
  exit 1
}

# inputs, from the repository root or absolute
absolute() {
  for file in $1; do
    case $file in
      /*) ;;
      *) file=$root/$file ;;
    esac
    [ -s "$file" ] || fail "missing file $file"
    printf '%s ' "$file"
  done
}
rtl=$(absolute "$rtl")
bench=$(absolute "$bench")
[ -n "$rtl" ] || fail "no RTL file given"
[ -n "$bench" ] || fail "no bench file given"
models="$root/rtl/models/fakeram_256x128.sv $root/rtl/models/fakeram_256x64.sv $root/rtl/models/fakeregfile_64x64.sv"
combinational="-v $cells/asap7sc7p5t_AO_RVT_TT_201020.v -v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  -v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"

echo "$cases" | tr ' ' '\n' | awk 'NF { if ($1 ~ /^\+test=/ && line != "") { print line; line = "" } line = line (line == "" ? "" : " ") $1 } END { if (line != "") print line }' \
  > "$out/cases.txt"
[ -s "$out/cases.txt" ] || fail "no case given"
grep -qv '^+test=' "$out/cases.txt" && fail "every case must begin with +test="

# Verilator builds once and takes the clock gate's stand-in; poppy compiles
# a case at a time with the kit's own clock gate model.
verilator --binary --timing --timescale 1ns/1ps -j $threads -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique $defines --top-module organza_psl_tb \
  -Mdir "$out/verilator" $models $rtl $bench "$root/tests/occ/ICGx1_ASAP7_75t_R.sv" $combinational \
  > "$out/verilator_build.log" 2>&1 || { tail -n 20 "$out/verilator_build.log"; fail "Verilator build failed"; }

run_verilator() {
  (cd "$3" && timeout "$timeout_s" "$out/verilator/Vorganza_psl_tb" +verilator+quiet +verilator+seed+1 $1) \
    < /dev/null > "$2" 2>&1
}

run_poppy() {
  (cd "$3" && timeout "$timeout_s" poppy sim --timescale 1ns/1ps --threads $threads --build-threads $threads $defines \
    --top organza_psl_tb $models $rtl $bench -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" $combinational $1) \
    < /dev/null > "$2" 2>&1
}

# one run a case and simulator
status=0
while read -r plusargs; do
  name=$(echo "$plusargs" | sed -e 's/^+test=//' -e 's/[ ,+=]\{1,\}/_/g')
  for simulator in verilator poppy; do
    label=Verilator
    [ $simulator = poppy ] && label=simulator
    mkdir -p "$out/$name"
    log=$out/${name}_$simulator.log
    start=$(date +%s)
    run_$simulator "$plusargs" "$log" "$out/$name"
    sim_status=$?
    seconds=$(($(date +%s) - start))
    errors=$(sed -n 's/^errors: \([0-9]*\)$/\1/p' "$log" | tail -n 1)
    verdict=$(grep -E "^BENCH (PASS|FAIL)$" "$log" | tail -n 1)
    if [ $sim_status -eq 124 ]; then
      verdict="no verdict, stopped after $timeout_s s"
    elif [ -z "$verdict" ]; then
      verdict="no verdict, exit $sim_status"
    elif [ "$verdict" = "BENCH PASS" ] && { [ $sim_status -ne 0 ] || grep -q "^BENCH FAIL" "$log"; }; then
      verdict="BENCH FAIL"
    fi
    grep "^BENCH ERROR" "$log" | head -n 3
    echo "$plusargs $label: $verdict, errors ${errors:-not reported}, $seconds s, log $log"
    [ "$verdict" = "BENCH PASS" ] || status=1
  done
done < "$out/cases.txt"

if [ $status -eq 0 ]; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
fi
exit $status
