#!/bin/sh
# Build and run the link unit tests: run.sh BUILD_DIR [RTL_DIR]
set -u
here=$(cd "$(dirname "$0")" && pwd)
build=$1
rtl=${2:-$here/../../../rtl}
mkdir -p "$build"
cd "$build" || exit 1
status=0

python3 "$here/crc_ref.py" . || status=1
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  "$here/tb_crc.sv" "$rtl/psl_crc32.sv" "$rtl/psl_crc8.sv" \
  --top-module tb_crc -Mdir obj_crc > build_crc.log 2>&1 || status=1
./obj_crc/Vtb_crc +verilator+quiet > crc.log 2>&1
result=$(grep -v '^- ' crc.log | tail -n 1)
[ "$result" = "BENCH PASS" ] || status=1
echo "crc: $result"

verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  "$here/tb_link.sv" "$rtl/psl_link_rx.sv" "$rtl/psl_link_tx.sv" "$rtl/psl_async_fifo.sv" \
  "$rtl/psl_deframer.sv" "$rtl/psl_unpacker.sv" "$rtl/psl_packer.sv" "$rtl/psl_crc32.sv" \
  "$rtl/psl_crc8.sv" "$rtl/psl_sync.sv" "$rtl/psl_regfile_64x64.sv" \
  "$rtl/models/fakeregfile_64x64.sv" \
  --top-module tb_link -Mdir obj_link > build_link.log 2>&1 || status=1

for test in loopback fullrate fullrate3 crcflip sofcut invalid txedge overflow flush; do
  for seed in 1 2 3; do
    ./obj_link/Vtb_link +verilator+quiet +test=$test +seed=$seed > "$test.$seed.log" 2>&1
    # the simulator adds its own closing lines, each starting with "- "
    result=$(grep -v '^- ' "$test.$seed.log" | tail -n 1)
    if [ "$result" != "BENCH PASS" ]; then
      status=1
      result="BENCH FAIL ($result)"
    fi
    echo "$test seed $seed: $result"
  done
done

if [ $status -eq 0 ]; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
fi
exit $status
