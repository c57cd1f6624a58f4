#!/bin/bash
# Hand-off views manifest check

views=${1:-build/views}
corners="SS TT FF"
modes="high_rate low_rate scan_shift"
missing=0

if [ ! -d "$views" ]; then
  echo "check_views: $views does not exist"
  exit 1
fi
echo "check_views: $views"
ls -lR "$views"

# Report a missing, empty or malformed file
fail() {
  echo "check_views: FAIL $1: $2"
  missing=$((missing + 1))
}

# Check a file exists, is not empty and starts as its format does
check() {
  local file=$views/$1 pattern=$2
  if [ ! -e "$file" ]; then
    fail "$1" "missing"
  elif [ ! -s "$file" ]; then
    fail "$1" "empty"
  elif [ "$pattern" = gds ] && [ "$(od -An -tx1 -N4 "$file" | tr -d ' ')" != 00060002 ]; then
    fail "$1" "no GDS header record"
  elif [ "$pattern" != gds ] && ! head -c 200000 "$file" | grep -Eq "$pattern"; then
    fail "$1" "no line matching '$pattern'"
  else
    echo "check_views: ok $1"
  fi
}

# Both levels
for level in dqrx_channel dqrx_top; do
  check $level/$level.gds gds
  check $level/$level.lef "^MACRO $level\$"
  check $level/$level.v "^module $level "
  for corner in $corners; do
    check $level/${level}_$corner.lib "^library \(${level}_$corner\)"
    check $level/${level}_shift_$corner.lib "^library \(${level}_shift_$corner\)"
    check $level/${level}_$corner.spef "^\*DESIGN \"$level\""
  done
  for mode in $modes; do
    check $level/${level}_$mode.sdc "^create_clock "
    if grep -Eq "^(source|proc|if|foreach) " "$views/$level/${level}_$mode.sdc" 2>/dev/null; then
      fail "$level/${level}_$mode.sdc" "holds Tcl beyond SDC commands"
    fi
  done
done

# Power-pin netlist, which only the partition's flow writes
check dqrx_channel/dqrx_channel_pg.v "^module dqrx_channel "

# PHY
check phy/dqrx_phy.lef "^MACRO dqrx_phy\$"
for corner in $corners; do
  check phy/dqrx_phy_$corner.lib "^library \("
  check phy/dqrx_phy_${corner}_early.lib "^library \("
done
check phy/dqrx_phy.sv "^module dqrx_phy"
check phy/README.md "^# "

if [ $missing -ne 0 ]; then
  echo "check_views: $missing file(s) missing, empty or malformed"
  exit 1
fi
echo "check_views: every required view is present"
