# Channel floorplan

source flow/channel/setup.tcl

# Load the netlist
read_kit SS
read_verilog $build_dir/1_synth.v
link_design $design
read_mode_sdc high_rate
set_wire_estimates
check_timing_setup $build_dir/reports/2_floorplan_check_setup.rpt
set block [ord::get_db_block]

# Size the core from the synthesized area. Synthesis buffers are left out,
# because global placement removes them and repair buffers from placement.
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set buffer_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match BUF* [$master getName]]} {
    set buffer_area [expr {$buffer_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFFHQN* [$master getName]]} {
    incr flops
  }
}
set dff_master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
set scan_growth [expr {$flops * ([[[ord::get_db] findMaster $scan_master] getWidth] - [$dff_master getWidth]) * [$dff_master getHeight] / double($dbu * $dbu)}]
set placed_area [expr {($cell_area + $scan_growth) * (1.0 + $repair_margin)}]
set core_area [expr {$placed_area / $utilization}]
puts [format "channel: %d cells, %.1f um2 without %.1f um2 of buffers, %d flops to swap (+%.1f um2), %.0f%% repair margin, core %.1f um2" \
  [llength [$block getInsts]] $cell_area $buffer_area $flops $scan_growth [expr {100 * $repair_margin}] $core_area]

# Snap the core to whole rows and sites, long edge along the PHY
set row_height 0.270
set site_width 0.054
set core_height [expr {$row_height * round(sqrt($core_area * $aspect_ratio) / $row_height)}]
set core_width [expr {$site_width * round($core_height / $aspect_ratio / $site_width)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "channel: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# Track positions of a pin layer across an edge
proc track_grid {layer_name} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set dbu [$block getDbUnitsPerMicron]
  if {[$layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list [expr {double($origin) / $dbu}] [expr {double($step) / $dbu}]]
}

proc snap {value grid} {
  lassign $grid origin step
  return [expr {$origin + $step * round(($value - $origin) / $step)}]
}

# Place a row of pins evenly on an edge between two coordinates. Pins go on
# the main layer at least pin_pitch_tracks apart; a denser row alternates
# between the main and the second layer.
proc place_pin_row {names edge low high} {
  global pin_layer second_pin_layer side_pin_layer pin_pitch_tracks die_width die_height
  set count [llength $names]
  set pitch [expr {($high - $low) / $count}]
  if {$edge in {south north}} {
    set layers [list $pin_layer $second_pin_layer]
  } else {
    set layers [list $side_pin_layer]
  }
  set main_pitch [expr {$pin_pitch_tracks * [lindex [track_grid [lindex $layers 0]] 1]}]
  set alternate [expr {$pitch < $main_pitch}]
  if {$alternate && (2 * $pitch < $main_pitch || [llength $layers] < 2)} {
    utl::error FLW 710 "$count pins do not fit on the $edge edge between $low and $high"
  }
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$alternate ? $index % 2 : 0}]]
    set position [snap [expr {$low + ($index + 0.5) * $pitch}] [track_grid $layer]]
    set width [expr {$layer eq "M3" ? 0.018 : 0.024}]
    switch $edge {
      south { set location [list $position 0.096]; set size [list $width 0.192] }
      north { set location [list $position [expr {$die_height - 0.096}]]; set size [list $width 0.192] }
      west { set location [list 0.096 $position]; set size [list 0.192 $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc bus_bits {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# South edge: one slice per DQ pin in DQ order, clocks and resets in the centre
set codes_per_pin [expr {[llength [get_ports {phy_code[*]}]] / (7 * $dq_pins)}]
set code_bits [expr {7 * $codes_per_pin}]
set edge_low $core_margin
set edge_high [expr {$core_margin + $core_width}]
set slice_width [expr {($edge_high - $edge_low - $centre_gap) / $dq_pins}]
for {set pin 0} {$pin < $dq_pins} {incr pin} {
  set low [expr {$edge_low + $pin * $slice_width + ($pin >= $dq_pins / 2 ? $centre_gap : 0)}]
  set names [concat [bus_bits phy_sample [expr {63 * $pin}] [expr {63 * $pin + 62}]] \
    [bus_bits phy_code [expr {$code_bits * $pin}] [expr {$code_bits * $pin + $code_bits - 1}]]]
  if {$pin == 0} {
    lappend names phy_valid
  }
  place_pin_row $names south $low [expr {$low + $slice_width}]
}
set centre [expr {$die_width / 2}]
place_pin_row {rst_wclk_n wclk_h wclk_f scan_clk} south \
  [expr {$centre - $centre_gap / 2}] [expr {$centre + $centre_gap / 2}]

# North edge: each atom slice above its DQ slice, control and status in the
# centre, and the core clock, its reset and the core chain's scan pins in the
# middle of the control pins, above the core-clock registers
set core_chain [expr {$chain_count - 1}]
set control [concat atom_valid ctl_rate sts_rate ctl_req ctl_we [bus_bits ctl_addr 0 5] \
  [bus_bits ctl_wdata 0 63] "scan_in\[$core_chain\]" rst_core_n core_clk "scan_out\[$core_chain\]" \
  sts_ack [bus_bits sts_rdata 0 63] sts_wclk_reset ctl_wclk_reset_clear]
set control_gap [expr {[llength $control] * $pin_pitch_tracks * [lindex [track_grid $pin_layer] 1]}]
set atom_width [expr {($edge_high - $edge_low - $control_gap) / $dq_pins}]
for {set pin 0} {$pin < $dq_pins} {incr pin} {
  set low [expr {$edge_low + $pin * $atom_width + ($pin >= $dq_pins / 2 ? $control_gap : 0)}]
  place_pin_row [bus_bits atom_data [expr {32 * $pin}] [expr {32 * $pin + 31}]] north \
    $low [expr {$low + $atom_width}]
}
place_pin_row $control north [expr {$centre - $control_gap / 2}] [expr {$centre + $control_gap / 2}]

# West edge: test controls, then each word chain's input and output from
# south to north
set test_pins {test_mode scan_en}
for {set chain 0} {$chain < $core_chain} {incr chain} {
  lappend test_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_pin_row $test_pins west $core_margin [expr {$core_margin + $core_height}]

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Place the clock-root cells by hand in the boxes that become their fences
# after global placement: the word-clock root at the south centre and the
# core-clock mux at the north centre, each beside its clock pin, the mux
# stages first in the order of the clock path. They stay fixed through global
# placement. Left to the placer in fences, the word-root region stalled at an
# overflow of 0.2 and global placement stopped on divergence (GPL-0307) once
# the core mux had a fence of its own, and a fence of fixed cells alone
# stops it at once (GPL-0304).
# Give the core-clock mux an inverter of test_mode of its own. Shared with
# the word-clock mux at the south, the inverter's net crossed the partition,
# and sign-off read 343.8 ps of slew at u_func_c's input on build r13, where
# repair leaves it alone because test_mode is held by case analysis.
set word_inverter [[[$block findInst u_clkroot/u_func_w/u_nand] findITerm B] getNet]
set word_inverter [[$word_inverter getFirstOutput] getInst]
set core_inverter [odb::dbInst_create $block [$word_inverter getMaster] u_clkroot/u_func_c/test_mode_inverter]
[$core_inverter findITerm A] connect [[$word_inverter findITerm A] getNet]
set core_select [odb::dbNet_create $block u_clkroot/test_mode_core_n]
[$core_inverter findITerm Y] connect $core_select
set core_pin [[$block findInst u_clkroot/u_func_c/u_nand] findITerm B]
$core_pin disconnect
$core_pin connect $core_select

set path_order {u_rate_f u_rate_h u_rate_out u_func_w u_scan_w u_test_w u_scan_c u_func_c u_test_c}
set root_cells [dict create clock_root {} core_root {}]
foreach stage $path_order {
  set inst [$block findInst u_clkroot/$stage/u_nand]
  if {$inst ne "NULL"} {
    dict lappend root_cells [root_fence_of [$inst getName]] $inst
  }
}
set others {}
foreach inst [$block getInsts] {
  if {[string match u_clkroot/* [$inst getName]] && $inst ni [dict get $root_cells [root_fence_of [$inst getName]]]} {
    lappend others [list [$inst getName] $inst]
  }
}
foreach entry [lsort -index 0 $others] {
  set inst [lindex $entry 1]
  dict lappend root_cells [root_fence_of [$inst getName]] $inst
}
dict for {name box} [root_fence_boxes] {
  set insts [dict get $root_cells $name]
  set low_x [expr {round([lindex $box 0] * $dbu)}]
  set high_x [expr {round([lindex $box 2] * $dbu)}]
  set low_y [expr {round([lindex $box 1] * $dbu)}]
  set high_y [expr {round([lindex $box 3] * $dbu)}]
  foreach row [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < $low_y || [$row_box yMax] > $high_y} {
      continue
    }
    set site [[$row getSite] getWidth]
    set x [expr {[$row_box xMin] + (($low_x - [$row_box xMin] + $site - 1) / $site) * $site}]
    while {[llength $insts]} {
      set inst [lindex $insts 0]
      set width [[$inst getMaster] getWidth]
      set end [expr {$x + $width}]
      foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other isPlaced] && [$other_box yMin] == [$row_box yMin] && [$other_box xMin] < $end && [$other_box xMax] > $x} {
          set x [expr {[$row_box xMin] + (([$other_box xMax] - [$row_box xMin] + $site - 1) / $site) * $site}]
          set end [expr {$x + $width}]
        }
      }
      if {$end > $high_x} {
        break
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$row_box yMin]
      $inst setPlacementStatus FIRM
      set x $end
      set insts [lrange $insts 1 end]
    }
  }
  if {[llength $insts]} {
    utl::error FLW 711 "[llength $insts] cells do not fit in the $name fence"
  }
  puts "channel: [llength [dict get $root_cells $name]] clock-root cells fixed in the $name box $box"
}

# Record the floorplan
set file [open $build_dir/reports/2_floorplan.rpt w]
puts $file [format "cells_with_taps %d\ncell_area_um2 %.2f\nsynthesis_buffer_area_um2 %.2f\nflops_to_swap %d\nscan_growth_um2 %.2f\ncore_um %.3f %.3f\ndie_um %.3f %.3f\ncore_area_um2 %.1f\ntarget_utilization %.2f" \
  [llength [$block getInsts]] $cell_area $buffer_area $flops $scan_growth $core_width $core_height \
  $die_width $die_height [expr {$core_width * $core_height}] $utilization]
close $file
save_stage 2_floorplan
