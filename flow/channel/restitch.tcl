# Channel scan chains by clock leaf

source flow/channel/setup.tcl

read_db $build_dir/4_balanced.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Walk back from a scan input through buffers to the register or scan_in
# port behind it, noting the buffers passed
proc scan_source {iterm} {
  set passed {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 50} {incr depth} {
    if {$net eq "NULL"} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [lmap bterm [$net getBTerms] {$bterm getName}]
      if {[llength $ports] == 1 && [string match {scan_in\[*\]} [lindex $ports 0]]} {
        return [list port [lindex $ports 0] $passed]
      }
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
      return [list register [$inst getName] $passed]
    }
    if {![string match BUF* $master]} {
      break
    }
    lappend passed $inst
    set net [[$inst findITerm A] getNet]
  }
  return [list none "" $passed]
}

proc pin_xy {iterm} {
  lrange [$iterm getAvgXY] 1 2
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Read every chain from the netlist, from its scan_in port to its scan_out
# buffer, noting the buffers on its links
proc read_chains {} {
  global chain_count
  set block [ord::get_db_block]
  set next [dict create]
  set link_buffers {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [scan_source [$inst findITerm SI]] kind source passed
    if {$kind eq "none"} {
      utl::error FLW 820 "scan input of [$inst getName] is driven by neither a scan register nor a scan_in port"
    }
    if {[dict exists $next $source]} {
      utl::error FLW 821 "$source feeds two scan inputs"
    }
    dict set next $source $inst
    lappend link_buffers {*}[lmap buffer $passed {$buffer getName}]
  }
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set buffer [$block findInst scan_out_buffer_$chain]
    if {$buffer eq "NULL"} {
      utl::error FLW 822 "chain $chain has no scan_out_buffer_$chain"
    }
    set out_net [[$buffer findITerm Y] getNet]
    if {[llength [$out_net getITerms]] != 2 || [llength [$out_net getBTerms]] != 0} {
      utl::error FLW 823 "scan_out_buffer_$chain does not drive one port buffer"
    }
    lassign [scan_source [$buffer findITerm A]] kind last passed
    if {$kind ne "register"} {
      utl::error FLW 824 "scan_out_buffer_$chain is not fed by a scan register"
    }
    lappend link_buffers {*}[lmap buffer $passed {$buffer getName}]
    set order {}
    set source "scan_in\[$chain\]"
    while {[dict exists $next $source]} {
      set inst [dict get $next $source]
      dict unset next $source
      lappend order $inst
      set source [$inst getName]
    }
    if {![llength $order] || [[lindex $order end] getName] ne $last} {
      utl::error FLW 825 "chain $chain does not end on the register that feeds scan_out_buffer_$chain"
    }
    lappend chains $order
  }
  if {[dict size $next]} {
    utl::error FLW 826 "[dict size $next] scan inputs are on no chain, first after [lindex [dict keys $next] 0]"
  }
  return [list $chains $link_buffers]
}

# Sum the Manhattan length of a chain's links, from the pin that drives its
# first scan input to the scan_out buffer
proc chain_wire {head_pin order end_pin} {
  set links {}
  set from [pin_xy $head_pin]
  foreach inst $order {
    lappend links [distance $from [pin_xy [$inst findITerm SI]]]
    set from [pin_xy [$inst findITerm QN]]
  }
  lappend links [distance $from [pin_xy $end_pin]]
  list [tcl::mathop::+ {*}$links] [tcl::mathfunc::max {*}$links]
}

proc leaf_changes {order} {
  set changes 0
  set previous ""
  foreach inst $order {
    set net [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $net ne $previous} {
      incr changes
    }
    set previous $net
  }
  return $changes
}

# Path through a leaf's registers, nearest first from a point
proc nearest_path {from insts} {
  set path {}
  while {[llength $insts]} {
    set best 0
    set best_distance Inf
    for {set index 0} {$index < [llength $insts]} {incr index} {
      set distance [distance $from [pin_xy [[lindex $insts $index] findITerm SI]]]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    lappend path [lindex $insts $best]
    set from [pin_xy [[lindex $insts $best] findITerm QN]]
    set insts [lreplace $insts $best $best]
  }
  return $path
}

# Reverse stretches of a path while that shortens it, between a fixed start
# and goal (2-opt)
proc shorten {from path goal} {
  set points [list $from {*}[lmap inst $path {pin_xy [$inst findITerm SI]}] $goal]
  set count [llength $path]
  set improved 1
  while {$improved} {
    set improved 0
    for {set first 0} {$first < $count - 1} {incr first} {
      for {set last [expr {$first + 1}]} {$last < $count} {incr last} {
        set before [lindex $points $first]
        set start [lindex $points $first+1]
        set end [lindex $points $last+1]
        set after [lindex $points $last+2]
        if {[distance $before $end] + [distance $start $after] < [distance $before $start] + [distance $end $after]} {
          set path [concat [lrange $path 0 $first-1] [lreverse [lrange $path $first $last]] [lrange $path $last+1 end]]
          set points [concat [lrange $points 0 $first] [lreverse [lrange $points $first+1 $last+1]] [lrange $points $last+2 end]]
          set improved 1
        }
      }
    }
  }
  return $path
}

# Shorten a chain of leaves: reverse stretches inside a leaf, and runs of
# whole leaves, so that each leaf stays in one piece
proc shorten_leaves {from leaves goal} {
  set improved 1
  while {$improved} {
    set improved 0
    for {set index 0} {$index < [llength $leaves]} {incr index} {
      set before $from
      if {$index > 0} {
        set before [pin_xy [[lindex $leaves $index-1 end] findITerm SI]]
      }
      set after $goal
      if {$index + 1 < [llength $leaves]} {
        set after [pin_xy [[lindex $leaves $index+1 0] findITerm SI]]
      }
      set path [lindex $leaves $index]
      set shorter [shorten $before $path $after]
      if {$shorter ne $path} {
        lset leaves $index $shorter
        set improved 1
      }
    }
    set count [llength $leaves]
    set entries [lmap path $leaves {pin_xy [[lindex $path 0] findITerm SI]}]
    set exits [lmap path $leaves {pin_xy [[lindex $path end] findITerm SI]}]
    for {set first 0} {$first < $count} {incr first} {
      set before $from
      if {$first > 0} {
        set before [lindex $exits $first-1]
      }
      for {set last [expr {$first + 1}]} {$last < $count} {incr last} {
        set after $goal
        if {$last + 1 < $count} {
          set after [lindex $entries $last+1]
        }
        set start [lindex $entries $first]
        set end [lindex $exits $last]
        if {[distance $before $end] + [distance $start $after] < [distance $before $start] + [distance $end $after]} {
          set run [lreverse [lmap path [lrange $leaves $first $last] {lreverse $path}]]
          set leaves [concat [lrange $leaves 0 $first-1] $run [lrange $leaves $last+1 end]]
          set entries [lmap path $leaves {pin_xy [[lindex $path 0] findITerm SI]}]
          set exits [lmap path $leaves {pin_xy [[lindex $path end] findITerm SI]}]
          set improved 1
        }
      }
    }
  }
  return $leaves
}

# Read the chains and check them against the placement's report
lassign [read_chains] chains link_buffers
set reported {}
set file [open $build_dir/reports/3_scan_chains.rpt r]
foreach line [split [read $file] "\n"] {
  if {[regexp {^chain (\d+) (word|core) (\d+)$} $line -> chain domain size]} {
    lappend reported $chain {}
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    dict lappend reported $chain $name
  } elseif {$line ne ""} {
    utl::error FLW 827 "3_scan_chains.rpt does not read as a chain report at '$line'"
  }
}
close $file
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set names [lmap inst [lindex $chains $chain] {$inst getName}]
  if {![dict exists $reported $chain] || [dict get $reported $chain] ne $names} {
    utl::error FLW 828 "chain $chain in the netlist differs from 3_scan_chains.rpt"
  }
}
puts "channel: [llength $chains] chains read, [llength $link_buffers] buffers on their links, port buffers included"

# Group each chain by clock leaf (the net on the clock pins). The next leaf
# is the one with the register nearest the last one placed, and the
# registers of a leaf run nearest first. 2-opt then shortens the chain
# without splitting a leaf.
set orders {}
set summary {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set old [lindex $chains $chain]
  set head_pin [[[[lindex $old 0] findITerm SI] getNet] getFirstOutput]
  set end_pin [[$block findInst scan_out_buffer_$chain] findITerm A]

  set leaves [dict create]
  foreach inst $old {
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  }

  # Pick the order of the leaves
  set remaining [dict values $leaves]
  set picked {}
  set from [pin_xy $head_pin]
  while {[llength $remaining]} {
    set best 0
    set best_distance Inf
    for {set index 0} {$index < [llength $remaining]} {incr index} {
      foreach inst [lindex $remaining $index] {
        set distance [distance $from [pin_xy [$inst findITerm SI]]]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
    }
    set path [nearest_path $from [lindex $remaining $best]]
    set remaining [lreplace $remaining $best $best]
    lappend picked $path
    set from [pin_xy [[lindex $path end] findITerm QN]]
  }

  set new [concat {*}[shorten_leaves [pin_xy $head_pin] $picked [pin_xy $end_pin]]]

  # Keep a synchronizer's first stage off the chain's end, since its output
  # may be metastable in capture.
  if {[regexp $sync_first_stage [[lindex $new end] getName]]} {
    for {set index [expr {[llength $new] - 2}]} {$index >= 0} {incr index -1} {
      if {![regexp $sync_first_stage [[lindex $new $index] getName]]} {
        break
      }
    }
    if {$index < 0} {
      utl::error FLW 829 "chain $chain holds only synchronizer first stages"
    }
    set new [concat [lreplace $new $index $index] [list [lindex $new $index]]]
  }
  if {[lsort [lmap inst $new {$inst getName}]] ne [lsort [lmap inst $old {$inst getName}]]} {
    utl::error FLW 830 "chain $chain lost or gained registers in the new order"
  }
  lappend orders $new
  lassign [chain_wire $head_pin $old $end_pin] wire_before longest_before
  lassign [chain_wire $head_pin $new $end_pin] wire_after longest_after
  lappend summary [list $chain [llength $new] [dict size $leaves] [leaf_changes $old] [leaf_changes $new] \
    $wire_before $wire_after $longest_before $longest_after]
}

# Join the head net to the first scan input, each QN to the next scan
# input, and the last QN to the scan_out buffer
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set new [lindex $orders $chain]
  set previous [[[lindex [lindex $chains $chain] 0] findITerm SI] getNet]
  foreach inst $new {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set end_pin [[$block findInst scan_out_buffer_$chain] findITerm A]
  $end_pin disconnect
  $end_pin connect $previous
}

# Take out the link buffers left without a load
set removed 0
set found 1
while {$found} {
  set found 0
  foreach name [lsort -unique $link_buffers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set out_net [[$inst findITerm Y] getNet]
    if {$out_net eq "NULL" || ([llength [$out_net getITerms]] == 1 && ![llength [$out_net getBTerms]])} {
      odb::dbInst_destroy $inst
      if {$out_net ne "NULL"} {
        odb::dbNet_destroy $out_net
      }
      incr removed
      set found 1
    }
  }
}
puts "channel: $removed link buffers without a load removed"

# Read the chains back and check them against the plan
lassign [read_chains] chains
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set names [lmap inst [lindex $chains $chain] {$inst getName}]
  if {$names ne [lmap inst [lindex $orders $chain] {$inst getName}]} {
    utl::error FLW 831 "chain $chain does not read back in the planned order"
  }
}

# Write the order and the summary
set file [open $build_dir/reports/4_scan_chains.rpt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $orders $chain]
  set domain [expr {$chain < $word_chains ? "word" : "core"}]
  puts $file "chain $chain $domain [llength $order]"
  foreach inst $order {
    puts $file "  [$inst getName]"
  }
}
close $file

set file [open $build_dir/reports/4_restitch.rpt w]
set line [format "%5s %6s %6s %14s %14s %12s %12s %15s %15s" chain flops leaves "changes before" "changes after" \
  "wire before" "wire after" "longest before" "longest after"]
puts $file $line
puts $line
set totals {0 0 0 0 0 0 0 0}
foreach row $summary {
  set microns [lmap value [lrange $row 5 end] {expr {$value / double($dbu)}}]
  set line [format "%5d %6d %6d %14d %14d %9.1f um %9.1f um %12.1f um %12.1f um" {*}[lrange $row 0 4] {*}$microns]
  puts $file $line
  puts $line
  set totals [concat [lmap total [lrange $totals 0 5] value [lrange $row 1 6] {expr {$total + $value}}] \
    [lmap total [lrange $totals 6 7] value [lrange $row 7 8] {expr {max($total, $value)}}]]
}
set microns [lmap value [lrange $totals 4 end] {expr {$value / double($dbu)}}]
set line [format "%5s %6d %6d %14d %14d %9.1f um %9.1f um %12.1f um %12.1f um" total {*}[lrange $totals 0 3] {*}$microns]
puts $file $line
puts $line
close $file

save_stage 4_restitch
