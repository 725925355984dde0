#!/bin/sh
# Build and run the alignment buffer testbench in Verilator.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/align}/unit_align
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$out"
verilator --binary --timing --assert --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module align_tb -Mdir "$out" \
  "$rtl/psl_crc8.sv" "$rtl/models/fakeram_256x128.sv" "$rtl/psl_sram_256x128.sv" \
  "$rtl/psl_align_pair.sv" "$rtl/psl_align_bank.sv" "$rtl/psl_align_tags.sv" "$rtl/psl_align_head.sv" \
  "$rtl/psl_align.sv" "$root/tests/unit/align/align_tb.sv" > "$out/build.log" 2>&1 || { cat "$out/build.log"; echo "BENCH FAIL"; exit 1; }
"$out/Valign_tb" +verilator+quiet "$@" | tee "$out/run.log"
# the simulator may print its own line after the verdict
grep -v "^- " "$out/run.log" | tail -n 1 | grep -qx "BENCH PASS"
