#!/bin/bash
# Scan shift simulation on the gate-level netlist
# Usage: scripts/scan_shift_sim.sh channel NETLIST
#        scripts/scan_shift_sim.sh top TOP_NETLIST CHANNEL_NETLIST
# A netlist given as a .odb database is first written out as Verilog.

set -u
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/scan_shift_sim.sh channel NETLIST"
  echo "       scripts/scan_shift_sim.sh top TOP_NETLIST CHANNEL_NETLIST"
  exit 2
}

level=${1:-}
case $level in
  channel)
    [ $# -eq 2 ] || usage
    inputs=("$2")
    chains=8
    ;;
  top)
    [ $# -eq 3 ] || usage
    inputs=("$2" "$3")
    chains=36
    ;;
  *)
    usage
    ;;
esac

build_root=${BUILD:-build}
build=$build_root/scan_sim/$level
channel_report=${SCAN_CHANNEL_REPORT:-$build_root/dqrx_channel/reports/4_scan_chains.rpt}
top_report=${SCAN_TOP_REPORT:-$build_root/dqrx_top/reports/4_scan_chains.rpt}
time_limit=${SCAN_TIME_LIMIT:-3600}
started=$(date +%s)
mkdir -p "$build"
rm -f "$build"/sim.vvp "$build"/sim.log "$build"/compile.log

say() {
  echo "scan_shift_sim: $* ($(( $(date +%s) - started )) s)"
}

fail() {
  echo "scan_shift_sim: $*"
  echo "SCAN SHIFT FAIL ($level, $*)"
  exit 1
}

# Check the tools
for tool in yosys iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# Write netlists from databases where needed
netlists=()
for input in "${inputs[@]}"; do
  [ -f "$input" ] || fail "no file $input"
  case $input in
    *.odb)
      command -v openroad > /dev/null || fail "openroad not found"
      netlist=$build/$(basename "$input" .odb).v
      say "writing $netlist from $input"
      SCAN_DATABASE=$input SCAN_NETLIST=$netlist \
        openroad -no_init -exit -threads 4 tb/scan/write_netlist.tcl > "$build/write_netlist.log" 2>&1 \
        || fail "openroad could not write $netlist, see $build/write_netlist.log"
      grep -q "^\[ERROR" "$build/write_netlist.log" && fail "openroad reported errors, see $build/write_netlist.log"
      [ -s "$netlist" ] || fail "openroad wrote no $netlist"
      netlists+=("$netlist")
      ;;
    *)
      netlists+=("$input")
      ;;
  esac
done

# Build the cell models from Liberty
say "building cell models from the kit's Liberty files"
SCAN_CELLS_OUT=$build/cells.v yosys -q -l "$build/cells.log" -c scripts/scan_cells.tcl > /dev/null 2>&1 \
  || fail "yosys could not build the cell models, see $build/cells.log"

# Every instantiated cell needs a model. Cells without pins (taps, fillers)
# get an empty module, any other cell without a model stops the run.
sources=("$build/cells.v" tb/scan/icg_cells.v)
if [ $level = top ]; then
  sources+=(models/fakeram7_64x256.sv models/fakeram7_128x64.sv models/fakeram_256x64.sv)
fi
cat "${sources[@]}" "${netlists[@]}" \
  | sed -n -e 's/^ *module  *\([A-Za-z0-9_]*\).*/\1/p' -e 's/^`SCAN_ICG_CELL(\([A-Za-z0-9_]*\))$/\1/p' \
  | sort -u > "$build/defined.txt"
cat "${netlists[@]}" | awk '/^ +[A-Za-z_][A-Za-z0-9_]* +[^ ]+ +\(/ && $1 !~ /^(input|output|inout|wire|assign|reg)$/ { print $1 }' \
  | sort -u > "$build/used.txt"
: > "$build/stubs.v"
for cell in $(comm -23 "$build/used.txt" "$build/defined.txt"); do
  total=$(cat "${netlists[@]}" | grep -c "^ *$cell ")
  empty=$(cat "${netlists[@]}" | grep -c "^ *$cell  *[^ ]*  *();")
  [ "$total" -eq "$empty" ] || fail "no model for cell $cell ($total instances)"
  echo "module $cell (); endmodule" >> "$build/stubs.v"
done
say "$(wc -l < "$build/used.txt") cell types used, $(wc -l < "$build/stubs.v") without pins"

# Expected chain lengths from the chain reports, whose flop lists must match their headers
read_report() {
  awk -v pattern="$2" '
    /^chain / {
      if (!match($0, pattern)) { print "unparsed", FILENAME, NR; exit }
      if (chain != "") print chain, size, flops
      chain = $2; size = $NF; flops = 0; next
    }
    /^  [^ ]/ { flops++; next }
    /^$/ { next }
    { print "unparsed", FILENAME, NR; exit }
    END { if (chain != "") print chain, size, flops }
  ' "$1"
}
reports=("$channel_report")
patterns=('^chain [0-9]+ (word|core) [0-9]+$')
if [ $level = top ]; then
  reports+=("$top_report")
  patterns+=('^chain [0-9]+ [0-9]+$')
fi
: > "$build/expected.txt"
for index in "${!reports[@]}"; do
  report=${reports[$index]}
  [ -f "$report" ] || fail "no chain report $report"
  table=$(read_report "$report" "${patterns[$index]}")
  [ -n "$table" ] || fail "no chain in $report"
  unparsed=$(echo "$table" | awk '$1 == "unparsed" { print $3; exit } NF != 3 || $2 != $3 { print "chain " $1; exit }')
  [ -z "$unparsed" ] || fail "$report does not read as a chain report at $unparsed"
  if [ "$report" = "$channel_report" ] && [ $level = top ]; then
    for partition in 0 1 2 3; do
      echo "$table" | awk -v base=$((8 * partition)) '{ print base + $1, $2 }' >> "$build/expected.txt"
    done
  else
    echo "$table" | awk '{ print $1, $2 }' >> "$build/expected.txt"
  fi
  say "read $(echo "$table" | wc -l) chains from $report"
done
for ((chain = 0; chain < chains; chain++)); do
  [ "$(awk -v c=$chain '$1 == c' "$build/expected.txt" | wc -l)" -eq 1 ] \
    || fail "the chain reports give no single length for chain $chain"
done
[ "$(wc -l < "$build/expected.txt")" -eq $chains ] || fail "the chain reports list chains other than 0 to $((chains - 1))"

# Shift the longest chain's length and 256 bits more
longest=$(awk 'BEGIN { max = 0 } $2 > max { max = $2 } END { print max }' "$build/expected.txt")
shifts=$((longest + 256))

# Compile
say "compiling ${netlists[*]} with Icarus"
iverilog -g2012 -o "$build/sim.vvp" -s scan_shift_${level}_tb \
  "${sources[@]}" "$build/stubs.v" "${netlists[@]}" \
  tb/scan/scan_shift_bench.sv tb/scan/scan_shift_${level}_tb.sv > "$build/compile.log" 2>&1
compiled=$?
grep -v "^$" "$build/compile.log" | head -20
[ $compiled -eq 0 ] || fail "iverilog failed, see $build/compile.log"

# Simulate
say "shifting $shifts bits through $chains chains (test_mode and scan_en high, functional clocks low, resets released)"
timeout $time_limit vvp -n "$build/sim.vvp" +shifts=$shifts 2>&1 | tee "$build/sim.log" | grep --line-buffered "of $shifts shifts\|^scan_shift: shifting"
simulated=${PIPESTATUS[0]}
[ $simulated -eq 124 ] && fail "simulation ran past $time_limit s"
[ $simulated -eq 0 ] || fail "vvp exited with $simulated, see $build/sim.log"
grep -q "^scan_shift: bench done" "$build/sim.log" || fail "simulation did not finish, see $build/sim.log"
say "simulation done"

# Judge each chain
printf "%5s  %8s  %8s  %8s  %8s  %10s  %7s  %s\n" chain measured expected inverted compared mismatches unknown result
failed=0
compared_total=0
mismatch_total=0
for ((chain = 0; chain < chains; chain++)); do
  expected=$(awk -v c=$chain '$1 == c { print $2 }' "$build/expected.txt")
  line=$(grep "^scan_shift: chain $chain " "$build/sim.log")
  measured=- inverted=- compared=0 mismatches=0 unknown=0
  if [[ $line =~ ^scan_shift:\ chain\ [0-9]+\ no_marker\ shifts\ [0-9]+\ unknown\ ([0-9]+)$ ]]; then
    unknown=${BASH_REMATCH[1]}
    result="no marker, chain missing or broken"
  elif [[ $line =~ ^scan_shift:\ chain\ [0-9]+\ length\ ([0-9]+)\ inverted\ ([01])\ compared\ ([0-9]+)\ mismatches\ ([0-9]+)\ unknown\ ([0-9]+)\ first_bad_shift\ (-?[0-9]+)$ ]]; then
    measured=${BASH_REMATCH[1]}
    inverted=${BASH_REMATCH[2]}
    compared=${BASH_REMATCH[3]}
    mismatches=${BASH_REMATCH[4]}
    unknown=${BASH_REMATCH[5]}
    result=pass
    if [ "$measured" -ne "$expected" ]; then
      result="length differs from report"
    elif [ "$inverted" -ne $((measured % 2)) ]; then
      result="polarity differs from length"
    elif [ "$mismatches" -ne 0 ]; then
      result="mismatch from shift ${BASH_REMATCH[6]}"
    fi
  else
    result="no result read"
  fi
  [ "$result" = pass ] || failed=$((failed + 1))
  compared_total=$((compared_total + compared))
  mismatch_total=$((mismatch_total + mismatches))
  case $inverted in
    1) polarity=yes ;;
    0) polarity=no ;;
    *) polarity=- ;;
  esac
  printf "%5s  %8s  %8s  %8s  %8s  %10s  %7s  %s\n" \
    $chain $measured $expected $polarity $compared $mismatches $unknown "$result"
done

summary="$level, $chains chains, $failed failed, $compared_total bits compared, $mismatch_total mismatches, $(( $(date +%s) - started )) s"
if [ $failed -ne 0 ]; then
  echo "SCAN SHIFT FAIL ($summary)"
  exit 1
fi
echo "SCAN SHIFT PASS ($summary)"
