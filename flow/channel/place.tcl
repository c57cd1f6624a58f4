# Channel scan stitching, repair and legalization

source flow/channel/setup.tcl

read_kit SS
read_db $build_dir/3_global.odb
read_mode_sdc high_rate
set_wire_estimates
set_dont_use $dont_use_cells
set block [ord::get_db_block]
create_root_fences

# Free the scan enable in this session, because the resizer leaves a net
# under case analysis unbuffered and scan_en reaches every scan flop. It is
# static in the functional modes, so its paths are left out of setup repair.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Scan chains, by location, then port buffers
source flow/channel/stitch.tcl
estimate_parasitics -placement
buffer_ports -inputs -outputs
check_timing_setup $build_dir/reports/3_place_check_setup.rpt

# Electrical and timing repair
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
puts "channel: repair done"

fence_root_buffers
legalize

# Repair the slews that legalizing moved, then legalize again
repair_design
fence_root_buffers
legalize
puts "channel: placement legal"

# Final checks and figures, with the scan enable held again
set_case_analysis 0 [get_ports scan_en]
check_timing_setup $build_dir/reports/3_place_check_setup.rpt
set file [open $build_dir/reports/3_place.rpt w]
report_clock_slack $file
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / pow([$block getDbUnitsPerMicron], 2)}]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
  incr cells
}
puts $file [format "cells %d\ncell_area_um2 %.1f\nutilization %.3f" $cells $cell_area [expr {$cell_area / $core_area}]]
close $file
save_stage 3_place
