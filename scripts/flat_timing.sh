#!/usr/bin/env bash
# Flat timing in every mode and corner
set -u

cd "$(dirname "$0")/.."
root=${FLAT_ROOT:-build/flat_timing}
jobs=${FLAT_JOBS:-3}
threads=${FLAT_THREADS:-1}
mkdir -p "$root"

if ! command -v sta > /dev/null; then
  echo "flat timing: sta is not on the path"
  exit 1
fi

# Start the functional modes first, because their constraints take longest to read.
runs="high_rate:SS high_rate:FF low_rate:SS low_rate:FF scan_shift:SS scan_shift:FF"

run_one() {
  local mode=$1 corner=$2
  local out=$root/${mode}_$corner
  mkdir -p "$out"
  rm -f "$out/figures.txt" "$out/rc"
  echo "flat timing: $mode $corner started"
  /usr/bin/time -f "%e" -o "$out/elapsed" env FLAT_MODE="$mode" FLAT_CORNER="$corner" FLAT_OUT="$out" \
    sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl > "$out/run.log" 2>&1
  local rc=$?
  echo $rc > "$out/rc"
  echo "flat timing: $mode $corner finished, exit $rc, $(tail -1 "$out/elapsed") s"
}

# Run the six sessions, at most $jobs at a time
running=0
for run in $runs; do
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
  run_one "${run%:*}" "${run#*:}" &
  running=$((running + 1))
done
wait

# Gather the summary table
summary=$root/summary.txt
failed=0
missed=0
{
  printf "%-10s %-6s %4s %7s %10s %12s %6s %10s %12s %6s %9s %8s %9s %8s %6s\n" \
    mode corner exit time_s setup_wns setup_tns ends hold_wns hold_tns ends word_ins word_skw core_ins core_skw misses
  for run in $runs; do
    mode=${run%:*}
    corner=${run#*:}
    out=$root/${mode}_$corner
    rc=$(cat "$out/rc" 2> /dev/null || echo none)
    elapsed=$(tail -1 "$out/elapsed" 2> /dev/null || echo -)
    if [ "$rc" = 2 ]; then
      missed=1
    elif [ "$rc" != 0 ]; then
      failed=1
    fi

    # Check that the run wrote every section
    sections="setup_wns_ps hold_wns_ps setup_violating_endpoints hold_violating_endpoints partition_constraints_applied misses"
    if [ "$mode" != scan_shift ]; then
      sections="$sections core_clock_insertion_ps core_clock_skew_ps word_clock_insertion_ps word_clock_skew_ps"
    fi
    for section in $sections; do
      if ! grep -q "^FIGURE $section " "$out/figures.txt" 2> /dev/null; then
        echo "flat timing: $mode $corner wrote no $section figure" >&2
        failed=1
      fi
    done
    if [ -s "$out/figures.txt" ]; then
      awk -v mode="$mode" -v corner="$corner" -v rc="$rc" -v elapsed="$elapsed" '
        function low(name, value) { if (!(name in worst) || value < worst[name]) worst[name] = value }
        function high(name, value) { if (!(name in peak) || value > peak[name]) peak[name] = value }
        function show(array, name) { return (name in array) ? sprintf("%.1f", array[name]) : "-" }
        $2 == "setup_wns_ps" { low("setup", $4) }
        $2 == "hold_wns_ps" { low("hold", $4) }
        $2 == "setup_tns_ps" { tns["setup"] += $4; seen["setup"] = 1 }
        $2 == "hold_tns_ps" { tns["hold"] += $4; seen["hold"] = 1 }
        $2 == "setup_violating_endpoints" { ends["setup"] = $3 }
        $2 == "hold_violating_endpoints" { ends["hold"] = $3 }
        $2 ~ /_clock_(insertion|skew)_ps$/ { high($2, $4) }
        $2 == "misses" { misses = $3 }
        END {
          printf "%-10s %-6s %4s %7s %10s %12s %6s %10s %12s %6s %9s %8s %9s %8s %6s\n",
            mode, corner, rc, elapsed, show(worst, "setup"), ("setup" in seen) ? sprintf("%.1f", tns["setup"]) : "-",
            ends["setup"] == "" ? "-" : ends["setup"], show(worst, "hold"),
            ("hold" in seen) ? sprintf("%.1f", tns["hold"]) : "-", ends["hold"] == "" ? "-" : ends["hold"],
            show(peak, "word_clock_insertion_ps"), show(peak, "word_clock_skew_ps"),
            show(peak, "core_clock_insertion_ps"), show(peak, "core_clock_skew_ps"), misses == "" ? "-" : misses
        }' "$out/figures.txt"
    else
      printf "%-10s %-6s %4s %7s  no figures, see %s\n" "$mode" "$corner" "$rc" "$elapsed" "$out/run.log"
    fi
  done
  echo
  echo "Clock figures are the worst over the mode's word clocks (WCLK_F0-3 or WCLK_H0-3) and CORE_CLK, late latency in ps."
  for run in $runs; do
    grep -h "^PASS\|^MISS" "$root/${run%:*}_${run#*:}/figures.txt" 2> /dev/null | sed "s/^/  ${run%:*} ${run#*:}: /"
  done
} > "$summary"
cat "$summary"

if [ "$failed" != 0 ]; then
  echo "flat timing: at least one run could not measure, see its run.log"
fi
if [ "$missed" != 0 ]; then
  echo "flat timing: at least one run missed a limit, see the MISS lines above"
fi
# Exit 2 on misses alone, so that a miss stays apart from a run that could not measure
if [ "$failed" != 0 ]; then
  echo "FLAT TIMING FAIL"
  exit 1
fi
if [ "$missed" != 0 ]; then
  echo "FLAT TIMING FAIL"
  exit 2
fi
echo "FLAT TIMING PASS"
