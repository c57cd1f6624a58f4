#!/bin/bash
# Rate-switch simulation on the final netlists
# Usage: scripts/rate_switch_sim.sh [CORNER ...]   (default SS FF)

set -u
cd "$(dirname "$0")/.."

corners=${*:-SS FF}
top_dir=${RATE_SWITCH_TOP_DIR:-${BUILD:-build}/dqrx_top}
channel_dir=${RATE_SWITCH_CHANNEL_DIR:-${BUILD:-build}/dqrx_channel}
out=${RATE_SWITCH_OUT:-${BUILD:-build}/rate_switch}
gate_channels=${RATE_SWITCH_CHANNELS:-0}
switches=${RATE_SWITCH_SWITCHES:-50}
seed=${RATE_SWITCH_SEED:-1}
threads=${RATE_SWITCH_THREADS:-2}
time_limit=${RATE_SWITCH_TIME_LIMIT:-2400}
sdf_edit=${RATE_SWITCH_SDF_EDIT:-}
corrupt_switch=${RATE_SWITCH_CORRUPT:--1}
# Narrowest phase that the PHY accepts, and the stop after a switch
pulse_bound_ps=458.0
resume_limit=64
started=$(date +%s)

say() {
  echo "rate_switch_sim: $* ($(( $(date +%s) - started )) s)"
}

fail() {
  echo "rate_switch_sim: $*"
  echo "RATE SWITCH FAIL ($*)"
  exit 1
}

# Check the tools and inputs
for tool in sta python3 iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$channel_dir/6_final.v" "$channel_dir/6_final.spef" "$top_dir/6_final.v" "$top_dir/6_final.spef"; do
  [ -s "$file" ] || fail "no file $file"
done
[ -z "$sdf_edit" ] || [ -f "$sdf_edit" ] || fail "no SDF edit file $sdf_edit"
[[ $gate_channels =~ ^[0-3](,[0-3])*$ ]] || fail "RATE_SWITCH_CHANNELS is '$gate_channels', expected a list such as 0,1,2,3"
mkdir -p "$out"
say "top $top_dir, partition $channel_dir, partition netlist in u_ch${gate_channels//,/, u_ch}, corners $corners, output $out"

# Build the cell models of every master in the netlists and of the kit cells
# that the RTL of the other channels instantiates, from the kit's Liberty
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
cat "$channel_dir/6_final.v" "$top_dir/6_final.v" rtl/dqrx_icg.sv rtl/dqrx_clk_nand2.sv \
  | awk '/^ +[A-Za-z_][A-Za-z0-9_]* +[^ ]+ +\(/ && $1 ~ /_ASAP7_75t_/ && $1 !~ /^(FILLER|TAPCELL|DECAP)/ { print $1 }' \
  | sort -u > "$out/masters.txt"
libraries=()
for vt in LVT RVT SLVT; do
  for family in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
      SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
    libraries+=("$kit/asap7sc7p5t_$family")
  done
done
python3 scripts/liberty_cells.py --out "$out/cells.v" --arcs "$out/arcs.json" --cells "$out/masters.txt" \
  "${libraries[@]}" || fail "cell models could not be built"
say "cell models of $(wc -l < "$out/masters.txt") masters written"

# Copy the SRAM models under the names that the delay wrappers use
for sram in fakeram7_64x256 fakeram7_128x64 fakeram_256x64; do
  sed "s/^module $sram /module ${sram}_array /" models/$sram.sv > "$out/${sram}_array.sv"
  grep -q "^module ${sram}_array " "$out/${sram}_array.sv" || fail "models/$sram.sv has no module $sram"
done
echo '`timescale 1ps/1fs' > "$out/timescale.v"

declare -A figure_pulse figure_word figure_resume figure_time verdict
for corner in $corners; do
  dir=$out/$corner
  mkdir -p "$dir"
  rm -f "$dir"/sim.vvp "$dir"/sim.log "$dir"/compile.log "$dir"/netlist.v
  corner_started=$(date +%s)
  verdict[$corner]=FAIL

  # Write the SDF of the corner, unless one newer than every input is there
  sdf=$dir/dqrx_top.sdf
  if [ -s "$sdf" ] && [ -z "$(find "$channel_dir/6_final.v" "$channel_dir/6_final.spef" "$top_dir/6_final.v" \
      "$top_dir/6_final.spef" scripts/sdf_write.tcl -newer "$sdf")" ]; then
    say "$corner: reusing $sdf"
  else
    say "$corner: writing the SDF from the extracted parasitics"
    SDF_CORNER=$corner SDF_TOP_DIR=$top_dir SDF_CHANNEL_DIR=$channel_dir SDF_CHANNELS="${gate_channels//,/ }" \
      SDF_OUT=$sdf.part sta -no_init -no_splash -threads "$threads" -exit scripts/sdf_write.tcl \
      > "$dir/sdf_write.log" 2>&1 || fail "$corner: the SDF writer failed, see $dir/sdf_write.log"
    grep -q "^sdf write: wrote" "$dir/sdf_write.log" || fail "$corner: the SDF writer did not finish, see $dir/sdf_write.log"
    mv "$sdf.part" "$sdf"
    grep "^sdf write:" "$dir/sdf_write.log" | sed "s/^/rate_switch_sim: $corner: /"
  fi

  # Read the partition's mean register arrivals
  arrivals=$channel_dir/dqrx_channel_${corner}_arrival.tcl
  word_arrival=$(awk -v c=$corner '$4 == c && $5 == "WCLK_F" { print $6 }' "$arrivals" 2> /dev/null)
  core_arrival=$(awk -v c=$corner '$4 == c && $5 == "CORE_CLK" { print $6 }' "$arrivals" 2> /dev/null)
  [ -n "$word_arrival" ] && [ -n "$core_arrival" ] || fail "$corner: no WCLK_F and CORE_CLK arrival in $arrivals"

  # Put the delays into the netlists
  edit=()
  [ -n "$sdf_edit" ] && edit=(--edit "$sdf_edit")
  python3 scripts/rate_switch_prepare.py --channel "$channel_dir/6_final.v" --top "$top_dir/6_final.v" \
    --sdf "$sdf" --arcs "$out/arcs.json" --gate-channels "$gate_channels" "${edit[@]}" \
    --word-arrival "$word_arrival" --core-arrival "$core_arrival" \
    --out "$dir/netlist.v" --mux "$dir/mux_delays.txt" --setup "$dir/rate_switch_setup.svh" \
    > "$dir/prepare.log" 2>&1
  prepared=$?
  sed "s/^/rate_switch_sim: $corner: /" "$dir/prepare.log"
  [ $prepared -eq 0 ] || fail "$corner: the delays could not be put into the netlist"

  # Launch the PHY words half their input budget after the mean register arrival
  drive_word=$(awk -v a="$word_arrival" 'BEGIN { printf "%.4f", (a + 175.0) / 1000.0 }')

  # Compile
  files=()
  if [ "$gate_channels" != 0,1,2,3 ]; then
    files=($(python3 -c 'import json; print(" ".join(json.load(open("designs/dqrx_channel.json"))["files"]))')) \
      || fail "cannot read the file list of designs/dqrx_channel.json"
  fi
  say "$corner: compiling with Icarus"
  iverilog -g2012 -gspecify -o "$dir/sim.vvp" -s rate_switch_tb -I "$dir" "$out/timescale.v" "$out/cells.v" \
    "${files[@]}" "$dir/netlist.v" "$out"/fakeram*_array.sv tb/netlist/sram_timing.sv tb/netlist/rate_switch_tb.sv \
    > "$dir/compile.log" 2>&1
  compiled=$?
  grep -v "constant selects in always_\|^$" "$dir/compile.log" | head -20
  [ $compiled -eq 0 ] && [ -s "$dir/sim.vvp" ] || fail "$corner: iverilog failed, see $dir/compile.log"

  # Simulate
  say "$corner: simulating $switches switches, PHY words $drive_word ns after each WCLK_F edge"
  timeout "$time_limit" stdbuf -oL vvp -n "$dir/sim.vvp" +corner=$corner +seed=$seed +switches=$switches \
    +drive_word_ns=$drive_word +mux_delays="$dir/mux_delays.txt" +corrupt_switch=$corrupt_switch \
    +pulse_bound_ns=$(awk -v b=$pulse_bound_ps 'BEGIN { printf "%.4f", b / 1000.0 }') +resume_limit=$resume_limit \
    2>&1 | tee "$dir/sim.log" | grep --line-buffered "rate_switch: \|switch [0-9]* to\|BENCH\|FIGURE"
  simulated=${PIPESTATUS[0]}
  figure_time[$corner]=$(( $(date +%s) - corner_started ))
  [ $simulated -eq 124 ] && fail "$corner: simulation ran past $time_limit s"
  [ $simulated -eq 0 ] || fail "$corner: vvp exited with $simulated, see $dir/sim.log"

  # Judge the run from its own lines
  figure_pulse[$corner]=$(awk '$1 == "FIGURE" && $2 == "rate_switch_min_pulse_ps" { print $3 }' "$dir/sim.log")
  figure_word[$corner]=$(awk '$1 == "FIGURE" && $2 == "rate_switch_min_word_clock_pulse_ps" { print $3 }' "$dir/sim.log")
  figure_resume[$corner]=$(awk '$1 == "FIGURE" && $2 == "rate_switch_resume_cycles" { print $3 }' "$dir/sim.log")
  done_switches=$(awk '$1 == "FIGURE" && $2 == "rate_switch_switches" { print $3 }' "$dir/sim.log")
  [ -n "${figure_pulse[$corner]}" ] && [ -n "${figure_resume[$corner]}" ] && [ -n "$done_switches" ] \
    || { echo "rate_switch_sim: $corner: the simulation wrote no figures"; continue; }
  misses=()
  grep -q "^BENCH PASS" "$dir/sim.log" || misses+=("bench errors")
  [ "$done_switches" -eq "$switches" ] || misses+=("$done_switches of $switches switches")
  awk -v v="${figure_pulse[$corner]}" -v b=$pulse_bound_ps 'BEGIN { exit !(v >= b) }' || misses+=("pulse under $pulse_bound_ps ps")
  awk -v v="${figure_resume[$corner]}" -v b=$resume_limit 'BEGIN { exit !(v <= b) }' || misses+=("resume over $resume_limit cycles")
  if [ ${#misses[@]} -eq 0 ]; then
    verdict[$corner]=pass
  else
    verdict[$corner]="FAIL: ${misses[*]}"
  fi
  say "$corner: ${verdict[$corner]}"
done

# Summary
printf "%-6s %14s %20s %14s %8s  %s\n" corner min_pulse_ps min_word_clock_ps resume_cycles time_s result
failed=0
for corner in $corners; do
  printf "%-6s %14s %20s %14s %8s  %s\n" $corner "${figure_pulse[$corner]:--}" "${figure_word[$corner]:--}" \
    "${figure_resume[$corner]:--}" "${figure_time[$corner]:--}" "${verdict[$corner]}"
  [ "${verdict[$corner]}" = pass ] || failed=1
done
if [ $failed -ne 0 ]; then
  echo "RATE SWITCH FAIL"
  exit 1
fi
echo "RATE SWITCH PASS"
