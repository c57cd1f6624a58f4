# Channel repair after the clock trees

source flow/channel/setup.tcl

read_kit_corners
read_db $build_dir/4_restitch.odb
set_wire_estimates
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Read the constraints again with the tree built, so the port budgets count
# from the registers' mean clock arrival and the clocks are propagated.
set ::clock_tree_built 1
read_mode_sdc high_rate
estimate_parasitics -placement
set file [open $build_dir/reports/4_cts_tree.rpt w]
puts $file "before repair"
report_corner_slack $file
close $file
utl::redirectFileAppendBegin $build_dir/reports/4_cts_tree.rpt
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -include_internal_latency
utl::redirectFileEnd

# Free the scan enable for repair, so shift paths get hold buffers
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Setup then hold at both corners. The hold margin covers the few ps that
# flat timing at the top reads worse than the partition alone.
repair_design -slew_margin 20 -cap_margin 20
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -repair_tns 100
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
fence_root_buffers
legalize
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 8
fence_root_buffers
legalize
puts "channel: repair after the tree done"

set_case_analysis 0 [get_ports scan_en]
set file [open $build_dir/reports/4_cts.rpt w]
report_corner_slack $file
close $file
save_stage 4_cts
