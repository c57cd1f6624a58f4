# Top-level timing report for one mode

source [file join [file dirname [info script]] setup.tcl]
set mode $::env(TOP_MODE)
top_load $top_dir/3_place.odb
top_read_sdc $mode

# OpenSTA passes no rising edge through a clock gate whose test enable case
# analysis holds at 1, so the registers behind the gates would go untimed in
# shift. Sign-off times them: hold test mode at the clock-mux pins instead of
# the ports, which leaves the gates' test enable free.
if {$mode eq "scan_shift"} {
  unset_case_analysis [get_ports {test_mode scan_en}]
  set_case_analysis 1 [get_pins u_core_nand_scan.u_nand/B]
  set_case_analysis 0 [get_pins u_core_nand_func.u_nand/B]
}
estimate_parasitics -placement

# Constraint checks
top_check_constrained $mode
top_check_exceptions $mode

# Worst path of each group, setup at the slow corner and hold at the fast one
proc group_summary {delay corner} {
  set lines {}
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    set clock [get_property $path endpoint_clock]
    set group [expr {$clock in {"" NULL} ? "unclocked" : [get_property $clock full_name]}]
    lappend lines [format "  %-10s %-4s %-3s %9.1f ps  %s -> %s" $group $delay $corner \
      $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  return $lines
}

set report [file join $top_dir reports 3_place_$mode.rpt]
set summary [list "Placed timing, mode $mode" \
  "Worst slack by clock (setup at SS, hold at FF, ideal clocks):" \
  {*}[group_summary max SS] {*}[group_summary min FF]]
puts [join $summary "\n"]

set channel [open $report w]
puts $channel [join $summary "\n"]
close $channel
report_tns -max >> $report
report_worst_slack -max >> $report
report_checks -path_delay max -corner SS -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 >> $report
report_checks -path_delay min -corner FF -group_path_count 2 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "top: wrote $report"
