# Channel clock trees and repair

source flow/channel/setup.tcl

read_kit_corners
read_db $build_dir/3_place.odb
read_mode_sdc high_rate
set_wire_estimates
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Free the rate-mux gates for the tree builder, which moves their clock
# inputs onto its own buffers, and keep them afterwards.
set rate_gates {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend rate_gates $inst
  }
}

# Buffer the scan clock at its pin, because only the scan-shift mode makes it
# a clock and the tree builder leaves it as it is.
set port_net [[$block findBTerm scan_clk] getNet]
set loads_net [odb::dbNet_create $block scan_clk_buffered]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $loads_net
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] scan_clk_buffer]
[$buffer findITerm A] connect $port_net
[$buffer findITerm Y] connect $loads_net
set pin_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
$buffer setLocation [$pin_box xMin] [$pin_box yMin]
$buffer setPlacementStatus PLACED

# Split a list of {item x y} into count groups, halving along the longer side
proc region_split {items count} {
  if {$count < 2 || [llength $items] < 2} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  set first [expr {$count / 2}]
  concat [region_split [lrange $sorted 0 [expr {$half - 1}]] $first] \
    [region_split [lrange $sorted $half end] [expr {$count - $first}]]
}

# Copy the widest clock gates once per region of their registers, so each
# copy sits at the centre of its share and drives it through two leaf
# levels. The copies share the gate's clock, enable and test-enable nets.
set cloned 0
foreach inst [$block getInsts] {
  set matches [lmap pattern $gate_clone_patterns {string match $pattern [$inst getName]}]
  if {![string match ICG* [[$inst getMaster] getName]] || 1 ni $matches} {
    continue
  }
  set gclk_net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gclk_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set regions [region_split $sinks $gate_clone_regions]
  for {set index 1} {$index < [llength $regions]} {incr index} {
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_clone_$index]
    set net [odb::dbNet_create $block [$gclk_net getName]_clone_$index]
    $net setSigType CLOCK
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "GCLK" || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
        continue
      }
      [$copy findITerm $pin] connect [$iterm getNet]
    }
    [$copy findITerm GCLK] connect $net
    foreach sink [lindex $regions $index] {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
    incr cloned
  }
}
puts "channel: $cloned clock gate copies added"

# Swap the clock gates for a stronger LVT gate, which takes about 10 ps
# off every gated group
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
  }
}

# Place each clock gate at the centre of its registers, so its own tree is
# as short as the group allows
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gclk_net [[$inst findITerm GCLK] getNet]
  if {$gclk_net eq "NULL"} {
    continue
  }
  set x 0
  set y 0
  set count 0
  foreach iterm [$gclk_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count} {
    set master [$inst getMaster]
    $inst setLocation [expr {$x / $count - [$master getWidth] / 2}] [expr {$y / $count - [$master getHeight] / 2}]
  }
}

# Build the trees from LVT buffers, so the tree has one flavour
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $tree_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -apply_ndr none
repair_clock_nets

# Hand a buffer's loads to its input net and remove it
proc bypass_buffer {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {$iterm ne [$inst findITerm Y]} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

# Take the tree builder's buffers off the word-clock pins, so the rate mux
# is driven from its pins. A buffer there is a non-inverting stage ahead of
# the mux output, and it delays the whole tree.
foreach port {wclk_f wclk_h} {
  set port_net [[$block findBTerm $port] getNet]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach iterm [$port_net getITerms] {
      set inst [$iterm getInst]
      if {[string match clkbuf_* [$inst getName]] && [$iterm isInputSignal]} {
        bypass_buffer $inst
        incr removed
        set found 1
        break
      }
    }
  }
  puts "channel: $removed tree buffers removed from $port"
}

# Remove the delay buffers that the tree builder puts ahead of the clock
# gates to match them to the ungated registers. They ignore the gate and
# its own tree, so they delay the gated branches, which are already the
# latest. The balancing stage delays the early groups instead.
set removed 0
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [lindex [split [$inst getName] /] end]]} {
    bypass_buffer $inst
    incr removed
  }
}
puts "channel: $removed tree delay buffers removed"

# Drive the word-clock tree from a buffer beside the last mux stage, so that
# stage sees a load like the one it is driven by, and not the wire to the
# tree builder's root.
set mux_out [[$block findInst u_clkroot/u_test_w/u_nand] findITerm Y]
set word_net [$mux_out getNet]
foreach bterm [$word_net getBTerms] {
  utl::error FLW 763 "word-clock root net [$word_net getName] reaches pin [$bterm getName]"
}
set root_net [odb::dbNet_create $block wclk_root]
$root_net setSigType CLOCK
foreach iterm [$word_net getITerms] {
  if {$iterm ne $mux_out} {
    $iterm disconnect
    $iterm connect $root_net
  }
}
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $word_root_buffer] u_clkroot/wclk_root_buffer]
[$root_buffer findITerm A] connect $word_net
[$root_buffer findITerm Y] connect $root_net
$root_buffer setLocation {*}[[$mux_out getInst] getLocation]
$root_buffer setPlacementStatus PLACED

# Tell whether a cell's clock comes from root through buffers alone
proc drives_from {inst root} {
  while {$inst ne "NULL"} {
    if {$inst eq $root} {
      return 1
    }
    set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return 0
    }
    set next NULL
    foreach term [[$iterm getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set next [$term getInst]
      }
    }
    if {$next ne "NULL" && $next ne $root && ![string match BUF* [[$next getMaster] getName]]} {
      return 0
    }
    set inst $next
  }
  return 0
}

# Drive the word-clock gates through trunk buffers of their own, each at the
# centre of up to ten gates of one area, because the tree builder's top tree
# reaches them through four levels that wander across the die.
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($gate_trunk_pitch * $dbu)}]
set areas {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![drives_from $inst $root_buffer]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend areas [list [expr {$x / $pitch}] [expr {$y / $pitch}]] [list $inst $x $y]
}
set chunks {}
dict for {area gates} $areas {
  lappend chunks {*}[region_split $gates [expr {([llength $gates] + $gate_trunk_fanout - 1) / $gate_trunk_fanout}]]
}
set root_x [lindex [$root_buffer getLocation] 0]
set sides {}
set index 0
foreach gates $chunks {
  set x [expr {[tcl::mathop::+ {*}[lmap gate $gates {lindex $gate 1}]] / [llength $gates]}]
  set y [expr {[tcl::mathop::+ {*}[lmap gate $gates {lindex $gate 2}]] / [llength $gates]}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $gate_trunk_buffer] clkbuf_gate_trunk_$index]
  set net [odb::dbNet_create $block wclk_gate_trunk_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach gate $gates {
    set clock_pin [[lindex $gate 0] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict lappend sides [expr {$x < $root_x ? "west" : "east"}] [list $buffer $x $y]
  incr index
}

# Feed each half of the trunk buffers from a spine buffer at their centre
dict for {side buffers} $sides {
  set spine [odb::dbInst_create $block [[ord::get_db] findMaster $gate_spine_buffer] clkbuf_gate_spine_$side]
  set spine_net [odb::dbNet_create $block wclk_gate_spine_$side]
  $spine_net setSigType CLOCK
  [$spine findITerm A] connect $root_net
  [$spine findITerm Y] connect $spine_net
  foreach buffer $buffers {
    [[lindex $buffer 0] findITerm A] connect $spine_net
  }
  set x [expr {[tcl::mathop::+ {*}[lmap buffer $buffers {lindex $buffer 1}]] / [llength $buffers]}]
  set y [expr {[tcl::mathop::+ {*}[lmap buffer $buffers {lindex $buffer 2}]] / [llength $buffers]}]
  $spine setLocation $x $y
  $spine setPlacementStatus PLACED
}
puts "channel: [llength $chunks] trunk buffers drive the word-clock gates"

foreach inst $rate_gates {
  $inst setDoNotTouch 1
}

# Clock the rate-switch handshake flops from a buffer of their own on the
# mux input's net. The tree builder balances them with the word-clock
# registers, which delays them by the whole insertion, so an enable would
# change while its clock is high at the mux and cut a pulse. The buffer
# keeps a clock port from driving registers with no tree between, which
# sign-off's clock check failed on build r13, and stays off the mux's path.
foreach {gate pattern side} {u_clkroot/u_rate_f/u_nand {u_clkroot/*_f$*} f u_clkroot/u_rate_h/u_nand {u_clkroot/*_h$*} h} {
  set mux_net [[[$block findInst $gate] findITerm A] getNet]
  set flop_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] u_clkroot/rate_${side}_flop_buffer]
  set flop_net [odb::dbNet_create $block u_clkroot/rate_${side}_flop_clock]
  $flop_net setSigType CLOCK
  [$flop_buffer findITerm A] connect $mux_net
  [$flop_buffer findITerm Y] connect $flop_net
  $flop_buffer setLocation {*}[[$block findInst $gate] getLocation]
  $flop_buffer setPlacementStatus PLACED
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $flop_net
    puts "channel: [$inst getName] clocked from [$flop_net getName]"
  }
}

# Remove the tree buffers left without a load
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set out_net [[$inst findITerm Y] getNet]
    if {$out_net ne "NULL" && [llength [$out_net getITerms]] == 1 && [llength [$out_net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
      incr removed
    }
  }
  if {$removed} {
    puts "channel: removed $removed tree buffers without a load"
  }
}
# Split the clock leaves whose sinks spread wider than a cluster. The tree
# builder leaves a few (five registers over 140 um in one run), and their
# wire breaks the 60 ps clock slew limit at the far registers. Each further
# group gets a copy of the leaf buffer on the same input net. Leaves below
# the clock gates carry level names, so every tree buffer that drives
# registers alone counts as a leaf.
set dbu [$block getDbUnitsPerMicron]
set leaf_span [expr {round(45.0 * $dbu)}]
set split 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_gate_* [$inst getName]]} {
    continue
  }
  set out_net [[$inst findITerm Y] getNet]
  set in_net [[$inst findITerm A] getNet]
  if {$out_net eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set sinks {}
      break
    }
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $sinks] < 2} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $leaf_span} {
    continue
  }

  # Group the sinks along the longer side
  set axis [expr {$width >= $height ? 1 : 2}]
  set groups {}
  set group {}
  set start ""
  foreach sink [lsort -integer -index $axis $sinks] {
    set position [lindex $sink $axis]
    if {$start ne "" && $position - $start > $leaf_span} {
      lappend groups $group
      set group {}
      set start ""
    }
    if {$start eq ""} {
      set start $position
    }
    lappend group $sink
  }
  lappend groups $group

  # Keep the group nearest the leaf buffer on it
  set box [$inst getBBox]
  set leaf_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set leaf_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set centres {}
  set nearest 0
  set best Inf
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest [llength $centres]
    }
    lappend centres [list $x $y]
  }

  # Hang every other group on a copy of the leaf buffer
  for {set index 0} {$index < [llength $groups]} {incr index} {
    if {$index == $nearest} {
      continue
    }
    set name [$inst getName]_split_$index
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    set net [odb::dbNet_create $block [$out_net getName]_split_$index]
    $net setSigType CLOCK
    [$copy findITerm A] connect $in_net
    [$copy findITerm Y] connect $net
    foreach sink [lindex $groups $index] {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    lassign [lindex $centres $index] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr split
  }
}
puts "channel: $split leaf buffers added to split wide clock leaves"

# Hang a load cell on each rate-mux stage output, sized from the Liberty
# tables so that the pulse at the mux output stays within 0.3 ps of half a
# period at SS and FF. A load on the first stage lengthens the high phase at
# SS and shortens it at FF, and one on the second stage shortens it at both.
# The cells drive nothing and are kept from repair.
set trim_loads {}
foreach {stage cell} $rate_trim_loads {
  set stage_inst [$block findInst u_clkroot/$stage/u_nand]
  set load [odb::dbInst_create $block [[ord::get_db] findMaster $cell] u_clkroot/${stage}_trim_load]
  [$load findITerm A] connect [[$stage_inst findITerm Y] getNet]
  [$block findGroup clock_root] addInst $load
  $load setLocation {*}[$stage_inst getLocation]
  $load setPlacementStatus PLACED
  lappend trim_loads $load
  puts "channel: [$load getName] ($cell) loads [[[$stage_inst findITerm Y] getNet] getName]"
}

# Connect the load cells' supplies before keeping them from change, because
# global_connect skips cells marked dont_touch (build r13's sign-off grid
# check found their four supply pins on no net)
global_connect
foreach load $trim_loads {
  $load setDoNotTouch 1
}

fence_root_buffers
legalize
puts "channel: clock trees built"

# Save here and repair in a session of its own, because the timer does not
# follow the edits above.
save_stage 4_tree

