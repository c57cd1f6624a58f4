# Top-level clock trees and repair

source [file join [file dirname [info script]] setup.tcl]
top_load $top_dir/3_place.odb

set block [ord::get_db_block]

# Stop if repair copied a stage of the core clock mux
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *u_core_nand* $name] && $name ni {u_core_nand_scan.u_nand u_core_nand_func.u_nand u_core_nand_out.u_nand}} {
    error "top: the core clock mux has a copy, $name"
  }
}

# Drive the partitions' core clock pins from a buffer of their own at the
# pin. On the port's net the clock mux beside the pin would get a branch as
# deep as the partitions' tree, which reaches across the die.
set port_net [[$block findBTerm core_clk] getNet]
set partition_net [odb::dbNet_create $block core_clk_partitions]
$partition_net setSigType CLOCK
set moved 0
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    $iterm disconnect
    $iterm connect $partition_net
    incr moved
  }
}
set partition_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] core_clk_partition_buffer]
[$partition_buffer findITerm A] connect $port_net
[$partition_buffer findITerm Y] connect $partition_net
lassign [[$block findInst u_core_nand_out.u_nand] getLocation] mux_x mux_y
$partition_buffer setLocation $mux_x [expr {$mux_y - [[$partition_buffer getMaster] getHeight]}]
$partition_buffer setPlacementStatus PLACED
puts "top: $moved partition pins moved to their own core clock buffer"

# Build the trees from LVT buffers
top_read_sdc high_rate
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $tree_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -apply_ndr none
repair_clock_nets

# Split the clock leaves whose sinks spread wider than a cluster. On build
# r07 one leaf drove 12 registers over 135 um, and sign-off read 141.3 ps of
# clock-pin slew at TT against 60 ps on 53 pins.
source [file join [file dirname [info script]] split_leaves.tcl]
top_split_clock_leaves $leaf_span

# Order each top chain by clock leaf
source [file join [file dirname [info script]] restitch.tcl]
top_restitch_by_leaf 32 $chain_count $top_dir/reports/4_scan_chains.rpt
top_legalize
puts "top: clock trees built"

# Save here and repair in a session of its own, because the timer does not
# follow the odb edits above.
top_save $top_dir/4_tree.odb

