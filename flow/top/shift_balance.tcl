# Top-level scan-clock balancing, after repair
#
# In scan shift every register of both levels takes SCAN_CLK: the top's
# through its scan-clock NAND, the core-clock mux and the core tree, the
# partitions' through their scan clock pins, which hang on a trunk of their
# own (trunk.tcl), and their test muxes. On build r11, with those pins on the
# port's net, sign-off read scan_shift hold at -463.2 ps at SS_shift from
# u_ch0's atoms into the bank registers and +511.7 ps from the PHY ports into
# u_ch0, so a partition's scan clock can be moved by half the difference
# between the two sides and both pass.
#
# For each partition this stage reads, in scan shift with the partitions'
# shift views at SS and FF on placement parasitics, the worst hold slack of
# the paths that start at its pins (A: atoms, status, PHY code and scan
# outputs) and of those that end at them (B: PHY samples, control and scan
# inputs). Delay at a partition's scan clock pin raises A and lowers B by the
# same amount; delay ahead of the top's scan-clock NAND moves every top
# register, and the port budgets that count from them, the other way for all
# four partitions. The stage picks for each partition the move that makes the
# worst of A and B at both corners best, and puts it in with chains of
# buffers: the latest partition's move ahead of the NAND if a partition must
# come earlier, the rest at the pins. The first round puts in part of each
# move; two more correct by the delays that the rounds before measured.

source [file join [file dirname [info script]] setup.tcl]
top_load $top_dir/4_cts.odb
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
top_read_sdc scan_shift
source [file join [file dirname [info script]] shift_case.tcl]
top_shift_case
estimate_parasitics -placement

set delay_cell BUFx2_ASAP7_75t_L
# At a partition's pin the chain's last buffer drives the partition's clock
# input, whose view reads its slew: on build r11's database BUFx2 chains
# there left u_ch0's worst hold 53 ps worse after three rounds.
set pin_cell BUFx4_ASAP7_75t_L
# The partitions' scan clock pins face the port band, whose fence keeps out
# every cell that is not in its group: the pins' chains join it, as the
# trunk's spine does, or legalization puts them outside, up to 100 um away.
set band_group [$block findGroup port_band]
if {$band_group eq "NULL"} {
  error "top: the port band group is missing"
}
set partitions {0 1 2 3}
# First guesses of one chain buffer's delay, in ps at SS, and of the FF
# corner's delays as a share of SS's; each round measures both. The first
# round puts in only part of each move, since delay can only be added: on
# build r11's database, with the chains kept out of the port band, a guess of
# 20 ps met 53 ps a buffer, and the next round had to delay the top and pad
# the other partitions.
set cell_delay 25.0
set fast_share 0.6
set first_share 0.6
# Moves smaller than this are left out, in ps at SS
set least_move 5.0
set report [file join $top_dir reports 4_shift_balance.rpt]

# Worst hold slack on each side of each partition at a corner, with the
# path that sets it
proc side_slacks {corner} {
  global partitions
  set worst {}
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 100000] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    foreach n $partitions {
      if {[string match u_ch$n/* $start]} {
        set key A$n
      } elseif {[string match u_ch$n/* $end]} {
        set key B$n
      } else {
        continue
      }
      if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack $start $end]
      }
    }
  }
  foreach n $partitions {
    foreach side {A B} {
      if {![dict exists $worst $side$n]} {
        error "top: no scan_shift hold path on side $side of u_ch$n at $corner"
      }
    }
  }
  return $worst
}

proc measure {} {
  return [dict create SS [side_slacks SS] FF [side_slacks FF]]
}

proc slack_of {measured corner key} {
  return [lindex [dict get $measured $corner $key] 0]
}

# The move, in ps at SS, that makes the worst of A and B at both corners
# best, and that worst slack
proc best_move {measured n share} {
  set a_slow [slack_of $measured SS A$n]
  set b_slow [slack_of $measured SS B$n]
  set a_fast [slack_of $measured FF A$n]
  set b_fast [slack_of $measured FF B$n]
  set best_move 0.0
  set best_worst -1e9
  for {set move -1500} {$move <= 1500} {incr move} {
    set worst [expr {min($a_slow + $move, $b_slow - $move, $a_fast + $share * $move, $b_fast - $share * $move)}]
    if {$worst > $best_worst} {
      set best_worst $worst
      set best_move [expr {double($move)}]
    }
  }
  return [list $best_move $best_worst]
}

proc write_measured {file title measured} {
  global partitions
  puts $file $title
  foreach n $partitions {
    foreach corner {SS FF} {
      foreach side {A B} {
        lassign [dict get $measured $corner $side$n] slack start end
        puts $file [format "  u_ch%d %s %s %8.1f ps  %s -> %s" $n $corner $side $slack $start $end]
      }
    }
  }
}

# A chain of count buffers in front of one pin, at a location in um, in a
# placement group if one is given. Returns the chain's instances.
proc insert_delay {pin_name count prefix location cell {group NULL}} {
  global block
  set pin [sta::find_pin $pin_name]
  set source_net [[sta::sta_to_db_pin $pin] getNet]
  set kept [$source_net isDoNotTouch]
  $source_net setDoNotTouch 0
  set chain {}
  for {set index 0} {$index < $count} {incr index} {
    set name ${prefix}_$index
    set buffer [insert_buffer -buffer_cell $cell -load_pins [list $pin] -location $location \
      -buffer_name $name -net_name ${name}_net]
    if {$buffer eq "" || $buffer eq "NULL"} {
      error "top: no buffer was inserted before $pin_name"
    }
    set inst [sta::sta_to_db_inst $buffer]
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    lappend chain $inst
    set pin [sta::find_pin "[$inst getName]/A"]
  }
  [[sta::sta_to_db_pin $pin] getNet] setDoNotTouch $kept
  return $chain
}

proc pin_location {inst_name mterm} {
  global block dbu
  set box [[[$block findInst $inst_name] findITerm $mterm] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set file [open $report w]
set measured [measure]
write_measured $file "before balancing (placement parasitics)" $measured

set chains {}
set top_added 0
set pin_added {0 0 1 0 2 0 3 0}
for {set round 1} {$round <= 3} {incr round} {
  set moves {}
  foreach n $partitions {
    lassign [best_move $measured $n $fast_share] move worst
    if {$round == 1} {
      set move [expr {$move * $first_share}]
    }
    dict set moves $n $move
    puts $file [format "round %d: u_ch%d moves %+.1f ps at SS for a worst slack of %.1f ps" $round $n $move $worst]
  }
  # The top's scan clock takes the earliest move, the pins the rest
  set earliest [tcl::mathfunc::min {*}[dict values $moves]]
  set top_count [expr {$earliest < -$least_move ? int(round(-$earliest / $cell_delay)) : 0}]
  set planned {}
  foreach n $partitions {
    set pin_move [expr {[dict get $moves $n] + $top_count * $cell_delay}]
    dict set planned $n [expr {$pin_move > $least_move ? int(round($pin_move / $cell_delay)) : 0}]
  }
  if {$top_count == 0 && [tcl::mathop::+ {*}[dict values $planned]] == 0} {
    puts $file "round $round: nothing to move"
    break
  }
  if {$top_count} {
    lappend chains {*}[insert_delay u_core_nand_scan.u_nand/A $top_count scan_top_delay_$round \
      [pin_location u_core_nand_scan.u_nand A] $delay_cell]
    incr top_added $top_count
  }
  foreach n $partitions {
    set count [dict get $planned $n]
    if {$count} {
      lappend chains {*}[insert_delay u_ch$n/scan_clk $count scan_pin_delay_${round}_u_ch$n \
        [pin_location u_ch$n scan_clk] $pin_cell $band_group]
      dict incr pin_added $n $count
    }
  }
  puts $file [format "round %d: %d buffers ahead of the scan-clock NAND, at the pins %s" $round $top_count \
    [join [lmap n $partitions {format "u_ch%d %d" $n [dict get $planned $n]}] ", "]]
  top_legalize
  estimate_parasitics -placement
  set before $measured
  set measured [measure]
  write_measured $file "after round $round" $measured

  # Each buffer's delay at SS and the FF share, from the moves of A
  set slow_ratios {}
  set fast_ratios {}
  foreach n $partitions {
    set net [expr {[dict get $planned $n] - $top_count}]
    if {$net == 0} continue
    set slow [expr {[slack_of $measured SS A$n] - [slack_of $before SS A$n]}]
    set fast [expr {[slack_of $measured FF A$n] - [slack_of $before FF A$n]}]
    lappend slow_ratios [expr {$slow / $net}]
    if {abs($slow) > 1.0} {
      lappend fast_ratios [expr {$fast / $slow}]
    }
  }
  if {[llength $slow_ratios]} {
    set cell_delay [expr {max(5.0, [tcl::mathop::+ {*}$slow_ratios] / [llength $slow_ratios])}]
  }
  if {[llength $fast_ratios]} {
    set fast_share [expr {min(1.0, max(0.3, [tcl::mathop::+ {*}$fast_ratios] / [llength $fast_ratios]))}]
  }
  puts $file [format "round %d: %.1f ps a buffer at SS, FF at %.2f of SS" $round $cell_delay $fast_share]
}
puts $file "buffers ahead of the scan-clock NAND: $top_added"
puts $file "buffers at the partitions' scan clock pins: [join [lmap n $partitions {format "u_ch%d %d" $n [dict get $pin_added $n]}] ", "]"
close $file
puts "top: scan clock balanced, $top_added buffers ahead of the scan-clock NAND"

# Connect the chains' supplies, then keep repair off them, since the
# functional modes leave SCAN_CLK untimed
global_connect
top_check_supply
foreach inst $chains {
  $inst setDoNotTouch 1
  [[$inst findITerm Y] getNet] setDoNotTouch 1
}
top_save $top_dir/4_shift.odb
