#!/usr/bin/env bash
# Own-check runner and make signoff summary on good and bad cases
cd "$(dirname "$0")/.."
cases=tests/cases/own_check
out=build/tests/own_check
rm -rf $out
mkdir -p $out
status=0

# Expect an exit code from a command
expect() {
  want=$1
  label=$2
  shift 2
  "$@" > $out/last.log 2>&1
  got=$?
  if [ "$got" = "$want" ]; then
    echo "test_own_check: $label: exit $got, as expected"
  else
    echo "test_own_check: FAIL, $label: exit $got, expected $want"
    sed 's/^/    /' $out/last.log
    status=1
  fi
}
run_check() {
  results=$1
  name=$2
  shift 2
  scripts/own_check.py "$name" --pending $cases/pending --out $out/$results \
    --miss 'MISS pulse =case_pulse' --miss '^MISS orphan =case_orphan' -- "$@"
}

# Runner cases
expect 0 "a pass" run_check runner pass $cases/check.sh 0 "PASS pulse 458.1 ps"
expect 0 "a listed miss" run_check runner listed $cases/check.sh 2 "MISS pulse 456.95 ps, limit 458 ps"
expect 0 "a listed miss after a mode prefix" run_check runner prefixed $cases/check.sh 2 "  high_rate SS: MISS pulse 456.9 ps"
expect 1 "an unlisted miss" run_check runner unlisted $cases/check.sh 2 "MISS pulse 456.95 ps" "MISS width 12 ps"
expect 1 "a miss whose key has no row" run_check runner orphan $cases/check.sh 2 "MISS orphan 3 ps"
expect 1 "exit 2 without a MISS line" run_check runner silent $cases/check.sh 2 "pulse 456.95 ps"
expect 1 "exit 0 with a MISS line" run_check runner quiet_miss $cases/check.sh 0 "MISS pulse 456.95 ps"
expect 1 "a crash" run_check runner crash $cases/check.sh 1 "cannot read the database"
expect 1 "a missing tool" run_check runner missing $out/no_such_check
if grep -q "^result LISTED" $out/runner/listed.result && grep -q "^miss case_pulse	listed	MISS pulse 456.95 ps" $out/runner/listed.result; then
  echo "test_own_check: the listed miss is written with its figure"
else
  echo "test_own_check: FAIL, the listed miss lacks its result lines"
  status=1
fi

# The flat-timing patterns that the Makefile passes, on lines in the form
# that scripts/flat_timing.sh prints
if [ $# -gt 0 ]; then
  flat_check() {
    name=$1
    shift
    scripts/own_check.py "$name" --out $out/flat "${flat_patterns[@]}" -- $cases/check.sh 2 \
      "  high_rate SS: MISS setup_wns CORE_CLK -33.2 ps, limit at least 0 ps" \
      "  low_rate FF: MISS hold_wns CORE_CLK -21.3 ps, limit at least 0 ps" \
      "  scan_shift FF: MISS hold_wns CORE_CLK -30.9 ps, limit at least 0 ps" \
      "  high_rate SS: MISS core_clock_insertion CORE_CLK 715.4 ps, limit under 600 ps" \
      "  low_rate SS: MISS core_clock_skew CORE_CLK 159.4 ps, limit under 100 ps" "$@"
  }
  flat_patterns=("$@")
  expect 0 "flat timing, the misses that the pending rows list" flat_check flat_listed
  expect 1 "flat timing, a word-clock skew miss too" flat_check flat_word \
    "  high_rate SS: MISS word_clock_skew WCLK_F0 84.0 ps, limit under 80 ps"
  expect 1 "flat timing, a setup miss at FF too" flat_check flat_setup_ff \
    "  high_rate FF: MISS setup_wns CORE_CLK -1.0 ps, limit at least 0 ps"
else
  echo "test_own_check: FAIL, no flat-timing patterns given (make test-own-check passes them)"
  status=1
fi

# Summary cases
summary() {
  results=$1
  expected=$2
  log=$3
  code=$4
  report=$5
  echo "$code" > $out/make.rc
  scripts/own_summary.py --results $out/$results --pending $cases/pending --expect "$expected" \
    --make-log $cases/$log --make-exit $out/make.rc --signoff $cases/$report
}
run_check good pass $cases/check.sh 0 "PASS pulse 458.1 ps" > /dev/null
run_check good listed $cases/check.sh 2 "MISS pulse 456.95 ps" > /dev/null
run_check stale pass $cases/check.sh 0 "PASS pulse 458.1 ps" > /dev/null
expect 0 "summary of passes and listed misses" summary good "pass listed" make_good.log 0 report_open.json
expect 1 "summary with a check not run" summary good "pass listed spare" make_good.log 0 report_open.json
expect 1 "summary with a stale row" summary stale "pass" make_good.log 0 report_open.json
expect 1 "summary with a failed target" summary good "pass listed" make_bad.log 2 report_open.json
expect 1 "summary with a failed target in the log alone" summary good "pass listed" make_bad.log 0 report_open.json
expect 1 "summary with a failed sign-off" summary good "pass listed" make_good.log 0 report_fail.json
expect 1 "summary with a broken report" summary good "pass listed" make_good.log 0 report_broken.json
expect 1 "summary with an unlisted miss" summary runner "pass listed unlisted" make_good.log 0 report_open.json

if [ $status = 0 ]; then
  echo "TEST OWN CHECK PASS"
else
  echo "TEST OWN CHECK FAIL"
fi
exit $status
