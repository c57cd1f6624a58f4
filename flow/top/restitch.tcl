# Scan chain order by clock leaf, after the tree builder
#
# Stitched by location at placement, neighbours in a chain often sat on
# different clock leaves, and their scan-input paths then took hold buffers
# for the skew between the leaves (7,976 in the first repair round of build
# r07, where the round stopped at the resizer's limit). Here each chain keeps
# its registers, but those of one leaf follow each other, in the order in
# which the chain first reaches the leaf.

# Source of a scan input: the register or scan_in buffer behind it, through
# any buffers that repair put on the link
proc top_scan_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 50} {incr depth} {
    if {$net eq "NULL"} { return "" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match scan_in_buffer_* [$inst getName]]} {
      return $inst
    }
    if {![string match BUF* $master]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Registers of a top chain in order, from its scan_in buffer to its scan_out
# buffer, and the scan_out buffer's input pin
proc top_chain_order {block port} {
  set start [$block findInst scan_in_buffer_$port]
  if {$start eq "NULL"} { error "top: chain $port has no scan_in buffer" }
  set end [[[$block findBTerm "scan_out\[$port\]"] getNet] getFirstOutput]
  if {$end eq "NULL" || ![string match BUF* [[[$end getInst] getMaster] getName]]} {
    error "top: scan_out\[$port\] has no port buffer"
  }
  set end_iterm [[$end getInst] findITerm A]
  set next [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [top_scan_source [$inst findITerm SI]]
    if {$source eq ""} continue
    if {[dict exists $next [$source getName]]} { error "top: [$source getName] feeds two scan inputs" }
    dict set next [$source getName] $inst
  }
  set last [top_scan_source $end_iterm]
  if {$last eq ""} { error "top: scan_out\[$port\] is fed by no register" }
  set order {}
  set name [$start getName]
  while {[dict exists $next $name]} {
    set inst [dict get $next $name]
    lappend order $inst
    set name [$inst getName]
    if {[llength $order] > 100000} { error "top: chain $port does not end" }
  }
  if {![llength $order] || [lindex $order end] ne $last} {
    error "top: chain $port does not end on the register that feeds scan_out\[$port\]"
  }
  return [list $order $end_iterm]
}

# Take out the buffers that drive nothing, after the links have moved
proc top_remove_unloaded_buffers {block} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL" || ([llength [$out getITerms]] == 1 && ![llength [$out getBTerms]])} {
        odb::dbInst_destroy $inst
        if {$out ne "NULL"} { odb::dbNet_destroy $out }
        incr removed
        set found 1
      }
    }
  }
  return $removed
}

proc top_restitch_by_leaf {chain_base chain_count report} {
  set block [ord::get_db_block]
  set file [open $report w]
  set moves 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [expr {$chain_base + $chain}]
    lassign [top_chain_order $block $port] order output_iterm

    # Group by leaf, in the order of first arrival
    set leaves {}
    foreach inst $order {
      set leaf [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
      dict lappend leaves [$leaf getName] $inst
    }
    set new {}
    dict for {leaf insts} $leaves {
      lappend new {*}$insts
    }

    # Keep a synchronizer's first stage off the chain's end
    if {[regexp {\.meta} [[lindex $new end] getName]]} {
      for {set index [expr {[llength $new] - 2}]} {$index >= 0} {incr index -1} {
        if {![regexp {\.meta} [[lindex $new $index] getName]]} break
      }
      if {$index < 0} { error "top: chain $port holds only synchronizer first stages" }
      set new [concat [lreplace $new $index $index] [list [lindex $new $index]]]
    }
    if {[llength $new] != [llength $order]} { error "top: chain $port lost registers" }

    # Join scan_in, each QN to the next SI, and the last QN to scan_out
    set previous [[[$block findInst scan_in_buffer_$port] findITerm Y] getNet]
    foreach inst $new {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    $output_iterm disconnect
    $output_iterm connect $previous
    for {set index 0} {$index < [llength $new]} {incr index} {
      if {[lindex $new $index] ne [lindex $order $index]} { incr moves }
    }

    puts $file "chain $port [llength $new]"
    foreach inst $new { puts $file "  [$inst getName]" }
    puts "top: chain $port restitched over [dict size $leaves] clock leaves, [llength $new] flops, ends on [[lindex $new end] getName]"
  }
  close $file
  puts "top: $moves registers changed place in the chains, [top_remove_unloaded_buffers $block] buffers left without a load removed"
}
