#!/bin/sh
# Testbench with the handshake checks bound in
# Usage: scripts/bench_checks.sh [extra source file ...]
set -e
cd "$(dirname "$0")/.."

build=${BUILD:-build}/tb/checks
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/dqrx_top.json"))["files"]))')
mkdir -p $build

echo "bench_checks: building dqrx_tb with tb/dqrx_handshake_checks.sv"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module dqrx_tb -Mdir $build/obj \
  $files models/*.sv tb/cells/*.sv tb/dqrx_tb.sv tb/dqrx_handshake_checks.sv "$@" \
  > $build/build.log 2>&1 || { tail -20 $build/build.log; echo "bench_checks: build failed"; exit 1; }

# Run every bench run that sign-off runs, from the bench's own data folder
python3 -c 'import json; print("\n".join(json.load(open("designs/dqrx_top.json"))["bench"]["plusargs"]))' > $build/runs.txt
failed=0
count=0
while read -r args; do
  count=$((count + 1))
  log=$build/run_$count.log
  echo "bench_checks: $args"
  $build/obj/Vdqrx_tb $args > $log 2>&1 || true
  if grep -q "BENCH PASS" $log && ! grep -q "BENCH FAIL" $log; then
    grep -E "^resets: (high|low) rate sweep" $log || true
  else
    grep -E "BENCH FAIL|handshake" $log | head -5
    echo "bench_checks: $args failed, see $log"
    failed=$((failed + 1))
  fi
done < $build/runs.txt

if [ $count -ne 12 ]; then
  echo "bench_checks: FAIL, $count runs read from designs/dqrx_top.json, not 12"
  exit 1
fi
if [ $failed -ne 0 ]; then
  echo "bench_checks: FAIL, $failed of $count runs"
  exit 1
fi
echo "bench_checks: pass, $count of $count runs"
