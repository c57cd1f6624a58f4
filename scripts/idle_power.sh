#!/usr/bin/env bash
# Idle-power ratio of the final netlists
set -u
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/idle_power.sh [TOP_NETLIST TOP_SPEF CHANNEL_NETLIST CHANNEL_SPEF]"
  exit 1
}
[ $# -eq 0 ] || [ $# -eq 4 ] || usage

top_netlist=${1:-build/dqrx_top/6_final.v}
top_spef=${2:-build/dqrx_top/6_final.spef}
channel_netlist=${3:-build/dqrx_channel/6_final.v}
channel_spef=${4:-build/dqrx_channel/6_final.spef}
out=${IDLE_POWER_OUT:-build/idle_power}
bench=${IDLE_POWER_BENCH:-tb/dqrx_tb.sv}
activity=${IDLE_POWER_ACTIVITY:-}
threads=${IDLE_POWER_THREADS:-2}
time_limit=${IDLE_POWER_TIME_LIMIT:-2400}
limit_pct=15
srams="fakeram7_64x256 fakeram7_128x64 fakeram_256x64"
started=$(date +%s)

say() {
  echo "idle_power: $* ($(( $(date +%s) - started )) s)"
}

fail() {
  echo "idle_power: $*"
  echo "IDLE POWER FAIL"
  exit 1
}

# Check the tools and inputs
for tool in yosys verilator make g++ sta python3 md5sum; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$top_netlist" "$top_spef" "$channel_netlist" "$channel_spef" "$bench" \
    signoff/dqrx_top.toml designs/dqrx_top.json; do
  [ -s "$file" ] || fail "no file $file"
done
mkdir -p "$out" || fail "cannot make $out"
out=$(cd "$out" && pwd)
rm -f "$out"/power.log "$out"/run.log "$out"/idle_power.rpt

# Read the power settings of the top's sign-off, its included files too. As
# in sign-off, the corner defaults to the typical one, the mode to the first
# and the workload to the run named after it.
settings=$(python3 - signoff/dqrx_top.toml designs/dqrx_top.json <<'EOF'
import json, sys, tomllib

def load(path):
    config = tomllib.load(open(path, "rb"))
    includes = config.get("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        for key, value in load(name).items():
            if isinstance(value, list):
                config[key] = value + config.get(key, [])
            elif isinstance(value, dict):
                config[key] = {**value, **config.get(key, {})}
            else:
                config.setdefault(key, value)
    return config

config = load(sys.argv[1])
design = json.load(open(sys.argv[2]))
power = config.get("power", {})
unknown = sorted(set(power) - {"corner", "mode", "workload", "from_ns", "to_ns", "sources", "volts", "macro_mw"})
if unknown:
    sys.exit("unhandled [power] keys: " + ", ".join(unknown))
if power.get("volts"):
    sys.exit("[power] volts is set, and this measurement keeps every rail at the corner's supply")
modes = config.get("mode", [])
mode = power.get("mode", modes[0]["name"] if modes else None)
chosen = [entry for entry in modes if entry["name"] == mode]
if not chosen:
    sys.exit(f"no mode {mode}")
corner = power.get("corner")
if corner is None:
    typical = [entry["name"] for entry in config.get("corner", [])
               if entry.get("role") == "typical" or (entry["name"] in ("TT", "TC") and "role" not in entry)]
    typical = [name for name in typical if name in chosen[0]["corners"]]
    if not typical:
        sys.exit(f"mode {mode} has no typical corner")
    corner = typical[0]
if corner not in chosen[0]["corners"]:
    sys.exit(f"mode {mode} is not timed at corner {corner}")
if chosen[0].get("sdc") != [f"constraints/dqrx_top/{mode}.sdc"]:
    sys.exit(f"mode {mode} reads {chosen[0].get('sdc')}, and the power run reads constraints/dqrx_top/{mode}.sdc")
runs = {run.lstrip("+").replace(" +", ","): run for run in design["bench"]["plusargs"]}
workload = power.get("workload")
if workload is None:
    named = [run for name, run in runs.items() if "workload" in name]
    workload = named[0] if named else design["bench"]["plusargs"][0]
else:
    first, _, rest = workload.partition(" ")
    workload = (runs[first] + " " + rest).strip() if first in runs else workload
period = design["clocks"][0]["period_ns"]
window = "none"
if "from_ns" in power or "to_ns" in power:
    window = f"{power.get('from_ns', 'start')}-{power.get('to_ns', 'end')}"
macros = ",".join(f"{name}={value}" for name, value in power.get("macro_mw", {}).items()) or "none"
print(corner, mode, period, window, macros, workload)
EOF
) || fail "cannot read the power settings of signoff/dqrx_top.toml"
read -r corner mode period window macro_mw workload <<< "$settings"
say "corner $corner, mode $mode, run '$workload +period_ns=$period'"
[ "$window" = none ] || say "note: sign-off's own power window ($window) is not used, the bench's marks are"
[ "$macro_mw" = none ] || say "note: sign-off adds a fixed power for each SRAM ($macro_mw mW), left out here"

# Drop the physical cells (fill, taps), which have no pins
say "preparing the netlists"
grep -v -E '^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* +[^ ]+ +\(\);$' "$channel_netlist" > "$out/channel.v" \
  || fail "cannot read $channel_netlist"
grep -v -E '^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* +[^ ]+ +\(\);$' "$top_netlist" > "$out/top.v" \
  || fail "cannot read $top_netlist"
[ "$(grep -c '^module ' "$out/channel.v")" -eq 1 ] && grep -q "^module dqrx_channel " "$out/channel.v" \
  || fail "$channel_netlist is not one module dqrx_channel"
[ "$(grep -c '^module ' "$out/top.v")" -eq 1 ] && grep -q "^module dqrx_top " "$out/top.v" \
  || fail "$top_netlist is not one module dqrx_top"

if [ -n "$activity" ]; then
  # Take the activity of an earlier run
  for window_name in workload idle; do
    [ -s "$activity/$window_name.act" ] || fail "no file $activity/$window_name.act"
    [ "$(cd "$activity" && pwd)" = "$out" ] || cp "$activity/$window_name.act" "$out/" \
      || fail "cannot copy $activity/$window_name.act"
  done
  say "activity taken from $activity"
else
  rm -f "$out"/workload.act "$out"/idle.act

  # Build the cell models from the kit's Liberty, then one flat module for
  # each netlist with the clock gates and SRAMs left as instances
  say "building the cell models and flat netlists"
  SCAN_CELLS_OUT=$out/cells.v yosys -q -l "$out/cells.log" -c scripts/scan_cells.tcl > /dev/null 2>&1 \
    || fail "yosys could not build the cell models, see $out/cells.log"
  IDLE_POWER_OUT=$out yosys -q -l "$out/flatten.log" -c scripts/idle_power_netlist.tcl > /dev/null 2>&1 \
    || fail "yosys could not flatten the netlists, see $out/flatten.log"
  models=()
  for sram in $srams; do
    models+=(models/$sram.sv)
  done

  # Add a probe of every net of the netlists, for the counter to read
  python3 scripts/idle_power_probe.py "$out/channel.v" "$out/top.v" "$out/flat.v" "$out/flat_probe.v" \
    "$out/probe_map.txt" || fail "cannot add the activity probes to the flat netlists"

  # Build the bench around the flat netlists
  sources=(scripts/idle_power_counter.cpp "$out/flat_probe.v" tb/scan/icg_cells.v "${models[@]}" rtl/dqrx_pkg.sv
    "$bench")
  build_key=$( (cat "${sources[@]}"; echo "$threads") | md5sum | cut -d' ' -f1)
  if [ -x "$out/obj/bench" ] && [ "$(cat "$out/obj/key" 2> /dev/null)" = "$build_key" ]; then
    say "the netlist bench is up to date"
  else
    rm -rf "$out/obj"
    say "verilating the netlists with the bench $bench"
    verilator --cc --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
      --output-split 20000 --output-split-cfuncs 1000 \
      --prefix Vbench --top-module dqrx_tb -o bench --Mdir "$out/obj" "${sources[@]}" \
      > "$out/verilate.log" 2>&1 || fail "verilator failed, see $out/verilate.log"
    say "compiling"
    make -s -C "$out/obj" -f Vbench.mk -j "$threads" OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1 \
      > "$out/compile.log" 2>&1 || fail "the build failed, see $out/compile.log"
    echo "$build_key" > "$out/obj/key"
  fi

  # Run the workload and count every net's toggles in its two windows
  say "running $workload on the netlists"
  # shellcheck disable=SC2086
  timeout "$time_limit" "$out/obj/bench" +verilator+seed+1 +verilator+rand+reset+2 $workload \
    +period_ns=$period +activity_dir="$out" +probe_map="$out/probe_map.txt" > "$out/run.log" 2>&1
  status=$?
  grep -E "^(FIGURE|COUNTER)" "$out/run.log" | sed 's/^/idle_power: bench: /'
  [ $status -eq 124 ] && fail "the run passed $time_limit s"
  [ $status -eq 0 ] || fail "the run exited with $status, see $out/run.log"
  grep -q "BENCH FAIL" "$out/run.log" && fail "the bench failed on the netlists, see $out/run.log"
  [ "$(grep -c '^BENCH PASS' "$out/run.log")" -eq 1 ] || fail "no BENCH PASS in $out/run.log"
  for window_name in workload idle; do
    [ -s "$out/$window_name.act" ] || fail "the run wrote no $out/$window_name.act"
  done
fi

# Check that every clock of the design ran at its period in both windows
python3 - designs/dqrx_top.json "$out/workload.act" "$out/idle.act" <<'EOF' || fail "the activity does not show the clocks running"
import json, sys
clocks = {clock["port"]: clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["period_ns"]}
failed = False
for path in sys.argv[2:]:
    with open(path) as activity:
        header = activity.readline().split()
        if len(header) != 3 or header[0] != "window" or int(header[2]) <= int(header[1]):
            sys.exit(f"idle_power: {path} has no window line")
        length_ns = (int(header[2]) - int(header[1])) / 1000.0
        toggles = {}
        for line in activity:
            fields = line.split()
            if len(fields) == 3 and fields[2] in clocks:
                toggles[fields[2]] = int(fields[0])
    for port, period in clocks.items():
        expected = 2.0 * length_ns / period
        seen = toggles.get(port)
        if seen is None or abs(seen - expected) > 0.01 * expected + 2:
            print(f"idle_power: {port} toggled {seen} times in {path}, {expected:.0f} expected at {period} ns")
            failed = True
sys.exit(1 if failed else 0)
EOF
say "every clock ran at its period in both windows"

# Power of both windows
say "power at $corner in $mode with $threads threads"
IDLE_POWER_TOP_NETLIST=$out/top.v IDLE_POWER_TOP_SPEF=$top_spef \
  IDLE_POWER_CHANNEL_NETLIST=$out/channel.v IDLE_POWER_CHANNEL_SPEF=$channel_spef \
  IDLE_POWER_CORNER=$corner IDLE_POWER_MODE=$mode IDLE_POWER_OUT=$out IDLE_POWER_LIMIT=$limit_pct \
  TOP_CHANNEL_LEF=$(dirname "$channel_netlist")/dqrx_channel.lef \
  timeout "$time_limit" sta -no_init -no_splash -threads "$threads" -exit scripts/idle_power.tcl \
  > "$out/power.log" 2>&1
status=$?
grep -E "^(idle_power|FIGURE|MISS|  )" "$out/power.log"
[ $status -eq 124 ] && fail "the power run passed $time_limit s"
[ $status -eq 0 ] || fail "the power run exited with $status, see $out/power.log"
ratio=$(awk '$1 == "FIGURE" && $2 == "idle_power_pct" { print $3 }' "$out/power.log")
[[ $ratio =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "no idle_power_pct in $out/power.log"
over=$(sed -n 's/^idle_power: groups over their budget: //p' "$out/power.log")
[ -n "$over" ] || fail "no group verdict in $out/power.log"

# Judge the whole ratio and every group's share of the budget
miss=""
if awk -v r="$ratio" -v l=$limit_pct 'BEGIN { exit !(r > l) }'; then
  miss="$ratio% of full load, limit $limit_pct%"
  echo "MISS idle_power_pct $ratio%, limit at most $limit_pct%"
fi
[ "$over" = none ] || miss="${miss:+$miss, }groups over their budget: $over"
if [ -n "$miss" ]; then
  echo "IDLE POWER FAIL ($miss, $(( $(date +%s) - started )) s)"
  exit 2
fi
echo "IDLE POWER PASS ($ratio% of full load, limit $limit_pct%, every group within its budget, $(( $(date +%s) - started )) s)"
