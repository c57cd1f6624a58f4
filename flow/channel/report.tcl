# Channel placed timing, one mode

source flow/channel/setup.tcl
set mode $::env(CHANNEL_MODE)

read_kit SS
read_db $build_dir/3_place.odb
read_mode_sdc $mode
set_wire_estimates
estimate_parasitics -placement
set report $build_dir/reports/3_place_$mode.rpt

# Logic depth of a path: cells passed between its start and end registers
proc path_cells {path} {
  set cells {}
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      lappend cells [get_property [get_cells -of_objects $pin] ref_name]
    }
  }
  return $cells
}

# Setup slack per clock, then the worst paths of each clock
set file [open $report w]
puts $file "mode $mode, SS, placement parasitics, ideal clocks"
report_clock_slack $file
puts $file ""
foreach clock [all_clocks] {
  set paths [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -to $clock]
  foreach path $paths {
    set cells [path_cells $path]
    set types [lsort -unique [lmap cell $cells {regsub {_ASAP7_75t_\w+$} $cell {}}]]
    puts $file [format "%-9s %8.1f ps  depth %2d  %s -> %s  (%s)" [get_name $clock] \
      [get_property $path slack] [llength $cells] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [join $types " "]]
  }
}
close $file

# Full reports of the worst paths, the setup check and the Vt mix
utl::redirectFileAppendBegin $report
puts ""
check_setup -verbose -unconstrained_endpoints -loops -generated_clocks -no_clock
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded \
  -fields {slew cap fanout input_pin}
utl::redirectFileEnd

# Threshold mix of the placed cells
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr counts $flavour
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set file [open $report a]
dict for {flavour count} $counts {
  puts $file [format "vt %-2s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
close $file
puts "channel: $mode timing written to $report"
