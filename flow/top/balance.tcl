# Top-level core-clock balancing
#
# The tree builder leaves the top's core-clock registers spread over about
# 170 ps at SS and clocks the partitions' registers, behind their own buffer
# at the core-clock mux, well before the top's. This stage raises the early
# clock gates and leaves of the top's registers towards a common target, as
# the partition's balancing stage does, and then delays each partition's core
# clock pin until the partition's mean register arrival, which its view
# session writes, meets the top registers' mean.

source [file join [file dirname [info script]] setup.tcl]
top_load $top_dir/4_tree.odb
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
top_read_sdc high_rate
estimate_parasitics -placement

set clock CORE_CLK
set corner SS
set delay_cell BUFx2_ASAP7_75t_L
set split_cell BUFx8_ASAP7_75t_L
set split_deficit 30.0
set pin_cell BUFx4_ASAP7_75t_L
set partitions {u_ch0 u_ch1 u_ch2 u_ch3}

# The partition's mean core-clock register arrival at this corner
set channel_arrival {}
source [file join [file dirname $::env(TOP_CHANNEL_LIB_SLOW)] dqrx_channel_${corner}_arrival.tcl]
if {![dict exists $channel_arrival $corner $clock]} {
  error "top: the partition views give no $clock register arrival at $corner"
}
set partition_internal [dict get $channel_arrival $corner $clock]

proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return NULL
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

# A cell that drives nothing, such as the tree builder's dummy loads, which
# move with their leaf (two hold-gate leaves held a dummy inverter each and
# were left 51 ps early as shared leaves)
proc is_dummy {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Clock-pin latency in ps of each top register of the clock at the corner,
# midway between early and late, with its leaf driver and the clock gate or
# mux above it. The partitions and SRAMs are left out, as sign-off leaves
# them out of the mean arrival.
proc measure_registers {} {
  global clock corner
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all $clock]} {
    error "top: $clock reaches no register, so there is nothing to balance"
  }
  set found {}
  dict for {pin corners} [dict get $all $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    # Leave the core reset synchronizer on its early leaf. Its output reaches
    # every register of the top in one cycle, and raised with the rest it
    # launched at 633 ps and missed u_rr3.drop_count by 147.7 ps at SS after
    # the tree (trial on the views of build r13).
    if {[string match u_rst_core.* [[$iterm getInst] getName]]} {
      continue
    }
    set leaf [clock_driver $iterm]
    set gate $leaf
    while {$gate ne "NULL" && [is_buffer $gate]} {
      set gate [clock_driver [$gate findITerm A]]
    }
    lappend found [list [expr {[dict get $corners $corner] * 1e12}] $iterm $leaf $gate]
  }
  return $found
}

# Clock arrival in ps at a partition's core clock pin at the corner
proc pin_arrival {name} {
  global clock corner
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "top: no pin $name"
  }
  # Bring the arrivals up to date after the edits, as the latency measure does
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock $corner]} {
    error "top: $clock does not reach $name at $corner"
  }
  expr {[dict get $times $clock $corner] * 1e12}
}

proc latency_summary {registers} {
  set times [lsort -real [lmap register $registers {lindex $register 0}]]
  set count [llength $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  list count $count min [lindex $times 0] max [lindex $times end] mean $mean \
    spread [expr {[lindex $times end] - [lindex $times 0]}] \
    p10 [lindex $times [expr {int(0.1 * ($count - 1))}]] \
    p90 [lindex $times [expr {int(0.9 * ($count - 1))}]]
}

# Latest latency of each group of registers, keyed by leaf driver or gate
proc group_latest {registers field} {
  set latest {}
  foreach register $registers {
    set key [lindex $register $field]
    set time [lindex $register 0]
    if {![dict exists $latest $key] || $time > [dict get $latest $key]} {
      dict set latest $key $time
    }
  }
  return $latest
}

# Skew left after raising every leaf group below the target up to it
proc predicted_spread {registers target} {
  set latest [group_latest $registers 2]
  set low Inf
  set high -Inf
  foreach register $registers {
    lassign $register time iterm leaf
    set shift [expr {max(0.0, $target - [dict get $latest $leaf])}]
    set low [expr {min($low, $time + $shift)}]
    set high [expr {max($high, $time + $shift)}]
  }
  expr {$high - $low}
}

# Insert a chain of count buffers in front of the pins, at the location given
# in um. Several pins of one net are split off it behind a stronger first
# buffer.
proc insert_chain_at {pins count prefix location cell} {
  global split_cell
  for {set index 0} {$index < $count} {incr index} {
    set name ${prefix}_$index
    if {[llength $pins] > 1} {
      set buffer [insert_buffer -buffer_cell $split_cell -net [get_nets -of_objects [lindex $pins 0]] \
        -load_pins $pins -location $location -buffer_name $name -net_name ${name}_net]
    } else {
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
        -buffer_name $name -net_name ${name}_net]
    }
    if {$buffer eq "" || $buffer eq "NULL"} {
      error "top: no buffer was inserted before [sta::get_full_name [lindex $pins 0]]"
    }
    set pins [list [sta::find_pin "[[sta::sta_to_db_inst $buffer] getName]/A"]]
  }
}

# Chain in front of cell pins, placed at their cells' mean location
proc insert_chain {iterms count prefix} {
  global dbu delay_cell
  set pins {}
  set x 0
  set y 0
  foreach iterm $iterms {
    set inst [$iterm getInst]
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
    lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
  set location [list [expr {double($x) / [llength $pins] / $dbu}] [expr {double($y) / [llength $pins] / $dbu}]]
  insert_chain_at $pins $count $prefix $location $delay_cell
}

proc write_summary {file title summary} {
  global clock
  puts $file $title
  puts $file [format "%-10s %6s %8s %8s %8s %8s %8s %8s" clock count min p10 mean p90 max spread]
  puts $file [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $clock [dict get $summary count] \
    [dict get $summary min] [dict get $summary p10] [dict get $summary mean] [dict get $summary p90] \
    [dict get $summary max] [dict get $summary spread]]
}

proc write_partitions {file title top_mean} {
  global partitions partition_internal
  puts $file $title
  puts $file [format "%-8s %10s %10s %10s %10s" partition pin "reg mean" "top mean" difference]
  foreach partition $partitions {
    set pin [pin_arrival $partition/core_clk]
    set mean [expr {$pin + $partition_internal}]
    puts $file [format "%-8s %10.1f %10.1f %10.1f %10.1f" $partition $pin $mean $top_mean \
      [expr {$top_mean - $mean}]]
  }
}

# Record the timer's skew before
set skew_report $top_dir/reports/4_balance_skew.rpt
set file [open $skew_report w]
puts $file "before balancing"
close $file
utl::redirectFileAppendBegin $skew_report
report_clock_skew -setup
report_clock_skew -hold
utl::redirectFileEnd
set file [open $top_dir/reports/4_balance.rpt w]
puts $file "core-clock latency in ps at $corner, midway between early and late"
puts $file "partition mean register arrival behind its pin: [format %.1f $partition_internal] ps"
puts $file ""

# Measure the tree as built
set registers [measure_registers]
set before [latency_summary $registers]
write_summary $file "top registers before balancing" $before
write_partitions $file "partitions before balancing" [dict get $before mean]
puts $file ""

# Choose the target, the latest group or the 90th percentile, whichever
# leaves less skew. Neither raises the latest register.
set best {}
foreach {kind target} [list latest [dict get $before max] p90 [dict get $before p90]] {
  set spread [predicted_spread $registers $target]
  puts [format "top: %s target %s %.1f ps, predicted skew %.1f ps" $clock $kind $target $spread]
  if {![llength $best] || $spread < [lindex $best 1] - 0.5} {
    set best [list $target $spread $kind]
  }
}
lassign $best target predicted kind
puts $file [format "target %.1f ps (%s), predicted skew %.1f ps" $target $kind $predicted]

# Balance the gated subtrees in two rounds, then the leaf groups, measuring
# after every round. A group gets only as many buffers as fit below the
# target, with a buffer's delay first taken as a generous 25 ps and then as
# the upper quartile of what the previous round produced.
set buffer_delay 25.0
set added 0
set spread [dict get $before spread]
for {set round 1} {$round <= 6} {incr round} {
  set level [lindex {gate gate split leaf leaf leaf} [expr {$round - 1}]]
  set field [expr {$level eq "gate" ? 3 : 2}]
  set planned {}
  set members {}
  foreach register $registers {
    dict lappend members [lindex $register $field] [lindex $register 1]
  }
  dict for {group latest} [group_latest $registers $field] {
    if {$group eq "NULL"} {
      continue
    }
    if {$level eq "gate"} {
      if {![is_gate $group]} {
        continue
      }
      set pins [list [$group findITerm CLK]]
    } else {
      if {![is_buffer $group]} {
        continue
      }
      set pins [list [$group findITerm A]]
      # Split the registers off a leaf that also drives other loads, in a
      # round of its own, because the split buffer's delay depends on its
      # load and is only known once measured.
      # A gate counts as another load: raising its leaf raised the gated
      # registers too, 170 ps past the target on one hold gate (the tree
      # builder hangs gates on register leaves when it leaves macro
      # insertion out). An SRAM's clock gate does too, and stays on the
      # early leaf while the registers move: on build r12e a leaf that
      # held the gate of u_rr0.u_bank0 and 20 other registers was raised
      # 130 ps as a whole, which put the SRAM's clock about 100 ps after
      # the holding registers that write it, and hold repair stopped at
      # its buffer limit (RSZ-0060, 14,691 buffers).
      set loads 0
      foreach load [[[$group findITerm Y] getNet] getITerms] {
        if {![$load isOutputSignal] && ![is_dummy [$load getInst]]} {
          incr loads
        }
      }
      set shared [expr {$loads != [llength [dict get $members $group]]}]
      if {$shared != ($level eq "split")} {
        continue
      }
      if {$shared} {
        if {$target - $latest >= $split_deficit} {
          lappend planned [list $group [dict get $members $group] 1 $latest]
        }
        continue
      }
    }
    set count [expr {int(($target - $latest) / $buffer_delay)}]
    if {$count > 0} {
      lappend planned [list $group $pins $count $latest]
    }
  }
  if {![llength $planned]} {
    puts "top: round $round ($level) has nothing to balance"
    if {$round >= 4} {
      break
    }
    continue
  }

  set inserted 0
  foreach plan $planned {
    lassign $plan group pins count
    insert_chain $pins $count balance_${round}_[$group getId]
    incr inserted $count
  }
  incr added $inserted
  top_legalize
  estimate_parasitics -placement
  puts "top: round $round ($level) inserted $inserted buffers in [llength $planned] groups"

  # Measure again and calibrate the buffer delay
  set registers [measure_registers]
  set latest [group_latest $registers $field]
  set ratios {}
  foreach plan $planned {
    lassign $plan group pins count old
    if {[dict exists $latest $group]} {
      lappend ratios [expr {([dict get $latest $group] - $old) / $count}]
    }
  }
  if {[llength $ratios] && $level ne "split"} {
    set buffer_delay [lindex [lsort -real $ratios] [expr {[llength $ratios] * 3 / 4}]]
    set buffer_delay [expr {max(5.0, $buffer_delay)}]
  }
  set new_spread [dict get [latency_summary $registers] spread]
  puts [format "top: round %d skew %.1f ps, buffer delay %.1f ps" $round $new_spread $buffer_delay]
  set improved [expr {$new_spread < $spread - 1.0}]
  set spread $new_spread
  if {!$improved && $round >= 4} {
    break
  }
}
set after [latency_summary $registers]
puts $file ""
write_summary $file "top registers after balancing" $after
puts $file "buffers added to the top's tree: $added"
puts $file ""

# Delay the top's clock mux, on its functional input, until the top
# registers' mean meets the latest partition's mean register arrival. The
# partitions hang on a trunk of their own (trunk.tcl), which can reach their
# registers after the top's.
set mux_pin_name u_core_nand_func.u_nand/A
lassign [[$block findInst u_core_nand_func.u_nand] getLocation] mux_x mux_y
set mux_location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu}]]
set root_delay 25.0
set root_added 0
set root_shift 0.0
for {set round 1} {$round <= 6} {incr round} {
  set top_mean [dict get [latency_summary $registers] mean]
  set latest_partition -Inf
  foreach partition $partitions {
    set latest_partition [expr {max($latest_partition, [pin_arrival $partition/core_clk] + $partition_internal)}]
  }
  set count [expr {int(($latest_partition - $top_mean) / $root_delay)}]
  if {$count <= 0} {
    break
  }
  insert_chain_at [list [sta::find_pin $mux_pin_name]] $count core_root_delay_$round $mux_location $pin_cell
  incr root_added $count
  top_legalize
  estimate_parasitics -placement
  set registers [measure_registers]
  set shift [expr {[dict get [latency_summary $registers] mean] - $top_mean}]
  set root_shift [expr {$root_shift + $shift}]
  set root_delay [expr {max(5.0, $shift / $count)}]
  puts [format "top: root round %d, %d buffers, top mean %.1f ps, latest partition %.1f ps" $round $count \
    [dict get [latency_summary $registers] mean] $latest_partition]
}
puts $file [format "buffers added ahead of the clock mux: %d (top registers %.1f ps later)" $root_added $root_shift]
puts $file ""

# Delay each partition's core clock pin until its mean register arrival
# meets the top registers' mean. The chain stands beside the pin, outside
# the partition. A buffer's delay is first taken as a generous 40 ps and then
# as the largest that the previous round produced, so a pin rarely passes
# the mean.
set pin_delay 40.0
set pin_added 0
for {set round 1} {$round <= 6} {incr round} {
  set top_mean [dict get [latency_summary $registers] mean]
  set planned {}
  foreach partition $partitions {
    set deficit [expr {$top_mean - [pin_arrival $partition/core_clk] - $partition_internal}]
    # Rounded, not truncated: truncated, three of build r27's partitions
    # stopped 24 ps before the top's mean, short of one 24.6 ps buffer.
    set count [expr {int(round($deficit / $pin_delay))}]
    if {$count > 0} {
      lappend planned [list $partition $count [pin_arrival $partition/core_clk]]
    }
  }
  if {![llength $planned]} {
    break
  }
  set ratios {}
  foreach plan $planned {
    lassign $plan partition count old
    # At the pin itself: getAvgXY gave a spot at the partition's east edge,
    # about 90 um away (build r10)
    set box [[$block findITerm $partition/core_clk] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_chain_at [list [sta::find_pin $partition/core_clk]] $count partition_clk_${round}_$partition \
      [list $x $y] $pin_cell
    incr pin_added $count
  }
  top_legalize
  estimate_parasitics -placement
  foreach plan $planned {
    lassign $plan partition count old
    lappend ratios [expr {([pin_arrival $partition/core_clk] - $old) / $count}]
  }
  set pin_delay [expr {max(5.0, [tcl::mathfunc::max {*}$ratios])}]
  set registers [measure_registers]
  puts [format "top: partition round %d, %d buffers, buffer delay %.1f ps" $round \
    [tcl::mathop::+ {*}[lmap plan $planned {lindex $plan 1}]] $pin_delay]
}
set final [latency_summary $registers]
write_partitions $file "partitions after balancing" [dict get $final mean]
puts $file "buffers added at the partitions' core clock pins: $pin_added"

# The same tree read at FF, where this stage does not level. A leaf group
# that is level at SS and late at FF hangs on a branch that is mostly wire.
set corner FF
set fast [measure_registers]
set fast_summary [latency_summary $fast]
puts $file ""
puts $file "core-clock latency in ps at FF, not levelled here"
write_summary $file "top registers after balancing, at FF" $fast_summary
puts $file "latest leaf groups at FF, from the FF mean"
set fast_latest [group_latest $fast 2]
set groups [lsort -real -decreasing -stride 2 -index 1 $fast_latest]
foreach {leaf time} [lrange $groups 0 9] {
  puts $file [format "  %-48s %+8.1f" [expr {$leaf eq "NULL" ? "NULL" : [$leaf getName]}] \
    [expr {$time - [dict get $fast_summary mean]}]]
}
set corner SS
close $file

set file [open $skew_report a]
puts $file "after balancing"
close $file
utl::redirectFileAppendBegin $skew_report
report_clock_skew -setup
report_clock_skew -hold
utl::redirectFileEnd

# Report how much later the latest top register became. The leaves split
# off shared leaves overshoot the target by up to a buffer, so this is
# recorded rather than fatal: on a trial with the partitions' core clock on
# their north edge it was 21.7 ps, and flat timing judges the insertion.
set rise [expr {[dict get $final max] - [dict get $before max] - $root_shift}]
set file [open $top_dir/reports/4_balance.rpt a]
puts $file [format "latest %s register %.1f ps later than before balancing, the mux delay aside" $clock $rise]
close $file
if {$rise > 10.0} {
  puts [format "top: WARNING the latest %s register moved %.1f ps later than the mux delay" $clock $rise]
}
global_connect
top_check_supply
puts "top: core clock balanced"
top_save $top_dir/4_balanced.odb
