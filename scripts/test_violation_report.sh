#!/bin/sh
# The ECO stage's reader of the detailed router's violation report, taken
# from flow/top/eco_route.tcl or the file given, on a good report, two broken
# ones and a missing one
# Usage: scripts/test_violation_report.sh [eco_route.tcl]
set -e
cd "$(dirname "$0")/.."

out=build/tests/violation_report
mkdir -p $out
source_file=${1:-flow/top/eco_route.tcl}
awk '/^proc read_violations /,/^}/' "$source_file" > $out/reader.tcl
if ! grep -q '^proc read_violations ' $out/reader.tcl; then
  echo "test_violation_report: FAIL, no read_violations in $source_file"
  exit 1
fi

# Prints the violations, or ERROR and the reader's message
read_report() {
  tclsh <<TCL
source $out/reader.tcl
if {[catch {read_violations $1} result]} {
  puts "ERROR \$result"
} else {
  foreach violation \$result { puts \$violation }
}
TCL
}

status=0
expected='M3 {691.6650 112.3030 691.6680 112.3370} {{u_rr3.u_bank0.rdata\[57\]} VSS}
M2 {10.1000 20.2000 10.3000 20.4000} {_10054_ clknet_leaf_1}'
result=$(read_report tests/cases/route_drc_good.rpt)
if [ "$result" = "$expected" ]; then
  echo "test_violation_report: good report read as expected"
else
  echo "test_violation_report: FAIL, good report read as:"
  echo "$result"
  status=1
fi
for case in route_drc_bad_box route_drc_cut missing; do
  result=$(read_report tests/cases/$case.rpt)
  case "$result" in
    ERROR*) echo "test_violation_report: $case refused: ${result#ERROR }" ;;
    *) echo "test_violation_report: FAIL, $case accepted: $result"; status=1 ;;
  esac
done
[ $status = 0 ] && echo "test_violation_report: pass"
exit $status
