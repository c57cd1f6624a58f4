# Top-level detailed routing

source [file join [file dirname [info script]] setup.tcl]
top_load $top_dir/5_grt.odb
if {![grt::have_routes]} { error "top: 5_grt.odb holds no global routes" }
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer \
  -clock $bottom_clock_layer-$top_routing_layer

# The router's last few violations stall: on this floorplan it reached one
# violation by its 25th iteration and held it for 28 more. It stops after
# 28 iterations; the ECO stage rips up the nets of what is left and routes
# them again.
set route_end_iter 28
detailed_route -output_drc $top_dir/reports/5_route_drc.rpt -output_maze $top_dir/reports/5_route_maze.log \
  -save_guide_updates -droute_end_iter $route_end_iter -verbose 1

# Diodes for what routing left over, then route again
set rounds 0
while {[check_antennas -report_file $top_dir/reports/5_route_antennas.rpt] && $rounds < 3} {
  repair_antennas
  detailed_route -output_drc $top_dir/reports/5_route_drc.rpt -droute_end_iter $route_end_iter -verbose 1
  incr rounds
}
puts "top: antenna repair rounds after routing $rounds"
puts "top: routing violations [drt::detailed_route_num_drvs]"
top_save $top_dir/5_route.odb
