#!/bin/sh
# Five-tap channel check against the model's vectors
# Usage: scripts/run_taps5.sh [expected codes file]
set -e
cd "$(dirname "$0")/.."

build=build/tb/taps5
codes=${1:-tests/cases/adapt_taps5_codes.hex}
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/dqrx_channel.json"))["files"]))')
mkdir -p $build

echo "run_taps5: building dqrx_channel with TAPS=5"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module dqrx_channel_taps5_tb -Mdir $build/obj \
  $files tb/cells/ICGx1_ASAP7_75t_R.sv tb/cells/NAND2x2_ASAP7_75t_R.sv tb/dqrx_channel_taps5_tb.sv \
  > $build/build.log 2>&1 || { tail -20 $build/build.log; echo "run_taps5: build failed"; exit 1; }

echo "run_taps5: simulating against $codes"
$build/obj/Vdqrx_channel_taps5_tb +codes=$codes > $build/run.log 2>&1 || true
cat $build/run.log
if grep -q "^TAPS5 PASS" $build/run.log && ! grep -q "TAPS5 FAIL" $build/run.log; then
  echo "run_taps5: pass"
  exit 0
fi
echo "run_taps5: FAIL"
exit 1
