# Channel global placement

source flow/channel/setup.tcl

read_kit SS
read_db $build_dir/3_pdn.odb
read_mode_sdc high_rate
set_wire_estimates
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Buffer test_mode at its pin, because buffer_ports and repair_design skip
# an input under case analysis, and it drives both test muxes and every
# reset bypass. Behind a BUFx4 it reached the core mux and the core reset
# bypass at the north centre with 322 ps of slew on build r13.
set port_net [[$block findBTerm test_mode] getNet]
set loads_net [odb::dbNet_create $block test_mode_buffered]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $loads_net
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] test_mode_buffer]
[$buffer findITerm A] connect $port_net
[$buffer findITerm Y] connect $loads_net

# Keep the clock-mux NAND gates as instantiated. This is set only now,
# because global_connect skips cells marked dont_touch. The clock gates are
# left free, since a dont_touch pin stops buffering of its whole net, and
# the dont-use list already keeps them from being resized.
foreach inst [$block getInsts] {
  if {[string match u_clkroot/* [$inst getName]] && [[$inst getMaster] getName] eq "NAND2x2_ASAP7_75t_R"} {
    $inst setDoNotTouch 1
  }
}

# Stop on a macro that is unplaced, outside the core or on another macro
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED} || [$box xMin] < [$core xMin] \
      || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 760 "macro [$inst getName] is not fixed inside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 761 "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "channel: [llength $macros] macros, all fixed inside the core"

# Remove the synthesis buffers, which also leave one tie cell driving
# hundreds of constant loads; repair buffers the nets again from placement.
remove_buffers

# Global placement, timing driven
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_worst_slack -max
puts "channel: global placement done"
save_stage 3_global
