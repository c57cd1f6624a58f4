# Floorplan and scan check

set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

# Placed database and the level's targets file, which names its flow settings
foreach variable {CHECK_DB CHECK_TARGETS} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "FAIL  setup: $variable does not name a file"
    exit 1
  }
}
source $::env(CHECK_TARGETS)
source $settings_file
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "checking $::env(CHECK_DB) against $::env(CHECK_TARGETS)"

# Core size and shape
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]

# Count standard cells and macros against the core, as the specification
# does, and leave taps and fill out
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
    continue
  }
  if {[$master isCore] || [$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  }
}
set utilization_now [expr {$cell_area / ($core_width * $core_height)}]
verdict utilization_setting [expr {$utilization <= $target_utilization}] \
  "flow sizes the core for $utilization, target at most $target_utilization"
verdict utilization [expr {$utilization_now <= $target_utilization && $utilization_now >= $utilization_floor}] \
  [format "placed %.3f, target at most %.2f, floor %.2f" $utilization_now $target_utilization $utilization_floor]
set aspect [expr {$core_width / $core_height}]
verdict aspect [expr {abs($aspect - $target_aspect) <= $aspect_tolerance * $target_aspect}] \
  [format "core %.2f x %.2f um, %.3f:1, target %.2f:1 with the long edge south" $core_width $core_height $aspect $target_aspect]

# Pin sides and layers
set die [$block getDieArea]
proc pin_place {bterm} {
  global die dbu
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    return {}
  }
  set box [lindex [$bpin getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
  set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  return [list $side [expr {$x / $dbu}] [expr {$y / $dbu}] [[$box getTechLayer] getName]]
}
array set place {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set place([$bterm getName]) [pin_place $bterm]
}
set misplaced {}
set wrong_layer {}
set unplaced {}
set expected_count 0
foreach name [lsort [array names place]] {
  set expected ""
  dict for {side patterns} $side_ports {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  if {$place($name) eq {}} {
    lappend unplaced $name
    continue
  }
  lassign $place($name) side x y layer
  if {$expected ne $side} {
    lappend misplaced "$name on $side, expected [expr {$expected eq "" ? "no side" : $expected}]"
  }
  if {![dict exists $side_layers $side] || $layer ni [dict get $side_layers $side]} {
    lappend wrong_layer "$name on $layer"
  }
}
verdict pins_placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] unplaced [lrange $unplaced 0 4]"
verdict pin_sides [expr {[llength $misplaced] == 0}] \
  "[array size place] pins, [llength $misplaced] on the wrong side [lrange $misplaced 0 2]"
verdict pin_layers [expr {[llength $wrong_layer] == 0}] \
  "[llength $wrong_layer] on a layer not allowed for their side [lrange $wrong_layer 0 2]"
set main 0
set edge_pins 0
foreach name [array names place] {
  if {$place($name) ne {} && [lindex $place($name) 0] in {south north}} {
    incr edge_pins
    if {[lindex $place($name) 3] eq $main_pin_layer} {
      incr main
    }
  }
}
verdict main_pin_layer [expr {$main * 2 >= $edge_pins}] "$main of $edge_pins south and north pins on $main_pin_layer"

# DQ slices: every bus in bit order along its edge, each slice on its own span
foreach bus $slice_buses {
  set bits [llength [array names place "$bus\\\[*"]]
  set width [expr {$bits / $slice_count}]
  set order_ok [expr {$bits > 0 && $bits % $slice_count == 0}]
  set previous -1e9
  set slice_spans {}
  for {set slice 0} {$slice < $slice_count} {incr slice} {
    set low 1e9
    set high -1e9
    for {set bit [expr {$slice * $width}]} {$bit < ($slice + 1) * $width} {incr bit} {
      if {![info exists place($bus\[$bit\])] || $place($bus\[$bit\]) eq {}} {
        set order_ok 0
        continue
      }
      set x [lindex $place($bus\[$bit\]) 1]
      set low [expr {min($low, $x)}]
      set high [expr {max($high, $x)}]
    }
    if {$low < $previous} {
      set order_ok 0
    }
    set previous $high
    lappend slice_spans [format "%.1f-%.1f" $low $high]
  }
  verdict slices_$bus $order_ok "$slice_count slices of $width bits in DQ order, spans [lrange $slice_spans 0 1] ... [lindex $slice_spans end]"
}
set die_centre [expr {([$die xMin] + [$die xMax]) / 2 / $dbu}]
set off_centre {}
foreach name $centre_ports {
  if {![info exists place($name)] || abs([lindex $place($name) 1] - $die_centre) > $centre_window / 2} {
    lappend off_centre $name
  }
}
verdict centre_pins [expr {[llength $off_centre] == 0}] \
  "clocks and resets within $centre_window um around x = [format %.1f $die_centre], off: $off_centre"

# Keep-outs: each fence holds its own cells and nothing else but taps
foreach {name pattern} $fences {
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    verdict fence_$name 0 "no region named $name"
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  set outside {}
  set intruders {}
  set members 0
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    set inside [expr {[$bbox xMin] >= [$box xMin] && [$bbox xMax] <= [$box xMax] \
      && [$bbox yMin] >= [$box yMin] && [$bbox yMax] <= [$box yMax]}]
    set overlaps [expr {[$bbox xMax] > [$box xMin] && [$bbox xMin] < [$box xMax] \
      && [$bbox yMax] > [$box yMin] && [$bbox yMin] < [$box yMax]}]
    if {[regexp $pattern [$inst getName]]} {
      incr members
      if {!$inside} {
        lappend outside [$inst getName]
      }
    } elseif {$overlaps && ![string match TAPCELL* [[$inst getMaster] getName]]} {
      lappend intruders [$inst getName]
    }
  }
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
  verdict fence_$name [expr {$members > 0 && [llength $outside] == 0 && [llength $intruders] == 0 \
    && abs($centre_x - $die_centre) <= $centre_window / 2}] \
    "$members cells, [llength $outside] outside [lrange $outside 0 1], [llength $intruders] other cells inside [lrange $intruders 0 1], centred at x = [format %.1f $centre_x]"
}

# Macros and their orientation
set macros {}
set bad_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
    if {[$inst getOrient] ni $macro_orientations || [$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
      lappend bad_macros "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
    }
  }
}
verdict macros [expr {[llength $macros] == $macro_count && [llength $bad_macros] == 0}] \
  "[llength $macros] macros, expected $macro_count, [llength $bad_macros] badly oriented or unplaced $bad_macros"

# Scan: every plain flop swapped, chains traced from scan_in to scan_out
proc clock_root {inst} {
  global word_clock_root core_clock_root
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set driver_inst [$driver getInst]
    if {[$driver_inst getName] eq $word_clock_root} {
      return word
    }
    if {[$driver_inst getName] eq $core_clock_root} {
      return core
    }
    set input [$driver_inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver_inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set plain {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match $plain_flops $master]} {
    lappend plain [$inst getName]
  }
  if {[string match $scan_masters $master]} {
    incr scan_flops
  }
}
verdict scan_swap [expr {[llength $plain] == 0 && $scan_flops > 0}] \
  "$scan_flops scan flops, [llength $plain] plain flops left [lrange $plain 0 2]"

# Follow the scan path: from a net to the scan input it feeds, through buffers
proc next_scan_flop {net} {
  global scan_masters
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" \
        && [string match $scan_masters [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} $master]} {
      set found [next_scan_flop [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}
proc reaches_port {net port} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      if {[reaches_port [[$inst findITerm Y] getNet] $port]} {
        return 1
      }
    }
  }
  return 0
}

set chained 0
foreach chain $chain_ports expected $chain_domains {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  if {$in_port eq "NULL"} {
    verdict chain_$chain 0 "no scan_in\[$chain\] port"
    continue
  }
  set inst [next_scan_flop [$in_port getNet]]
  set length 0
  set domains {}
  set last ""
  while {$inst ne "" && $length <= $scan_flops} {
    incr length
    dict incr domains [clock_root $inst]
    set last $inst
    set inst [next_scan_flop [[$inst findITerm QN] getNet]]
  }
  set ends [expr {$last ne "" && [reaches_port [[$last findITerm QN] getNet] "scan_out\[$chain\]"]}]
  set single [expr {[dict size $domains] == 1 && [dict exists $domains $expected]}]
  set safe_end [expr {$last ne "" && ![regexp $synchronizer_first_stage [$last getName]]}]
  verdict chain_$chain [expr {$length > 0 && $ends && $single && $safe_end}] \
    "$length flops, clock roots [dict keys $domains] (expected $expected), reaches scan_out: $ends, last [expr {$last eq "" ? "-" : [$last getName]}]"
  incr chained $length
}
verdict chain_cover [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on the chains"
verdict chain_setting [expr {$chain_count == [llength $chain_ports]}] \
  "flow stitches $chain_count chains, target [llength $chain_ports] on scan_in\[[join $chain_ports ,]\]"

# Routing layers: no signal pin, supply pin or grid shape above the top layer
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set too_high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend too_high "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
set supply_pin_layers {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend too_high "no $name net"
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend too_high "$name grid on [$layer getName]"
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_pin_layers [[$box getTechLayer] getName]
      }
    }
  }
}
verdict routing_setting [expr {[[$tech findLayer $top_routing_layer] getRoutingLevel] <= $top_level}] \
  "flow routes to $top_routing_layer, target at most $top_layer"
verdict routing_layers [expr {[llength $too_high] == 0}] \
  "[llength $too_high] shapes above $top_layer [lrange $too_high 0 2]"
set supply_layers [lsort -unique $supply_pin_layers]
verdict supply_pins [expr {$supply_layers eq [list $top_layer]}] "supply pins on $supply_layers, target $top_layer"

if {$failures} {
  puts "floorplan check: $failures FAILED"
  exit 1
}
puts "floorplan check: all passed"
