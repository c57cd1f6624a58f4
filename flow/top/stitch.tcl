# Top-level scan stitching by location

set block [ord::get_db_block]
set core_root u_core_nand_out.u_nand
set chain_base 32

# Find the clock root of a register by walking back through clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set driver_inst [$driver getInst]
    if {![string match ICG* [[$driver_inst getMaster] getName]]} { return [$driver_inst getName] }
    set net [[$driver_inst findITerm CLK] getNet]
  }
  return ""
}

# Collect the scan flops, which must all hang on the core clock root
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root $inst]
  if {$root ne $core_root} { error "top: scan flop [$inst getName] is clocked from '$root', not $core_root" }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
puts "top: [llength $flops] scan flops on the core clock"

# Split the flops west to east into one span a chain, and order each span as
# a loop that leaves and returns on the west edge, where the scan pins are
set sorted [lsort -integer -index 1 $flops]
set size [expr {int(ceil([llength $sorted] / double($chain_count)))}]
set chain_file [open $top_dir/reports/3_scan_chains.rpt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set span [lsort -integer -index 2 [lrange $sorted [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]]
  set half [expr {[llength $span] / 2}]
  set order [concat [lsort -integer -index 1 [lrange $span 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $span $half end]]]
  set order [lmap entry $order {lindex $entry 0}]

  # Keep a synchronizer's first stage off the chain's end, since its output
  # may be metastable in capture.
  set last [lindex $order end]
  if {[regexp {\.meta} [$last getName]]} {
    for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
      if {![regexp {\.meta} [[lindex $order $index] getName]]} break
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  }

  # Join scan_in, each QN to the next SI, and the last QN to the buffer of
  # scan_out in place of the tie cell that the RTL left there
  set port [expr {$chain_base + $chain}]
  set bterm [$block findBTerm "scan_in\[$port\]"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] scan_in_buffer_$port]
  set previous [odb::dbNet_create $block scan_in_buffered_$port]
  [$buffer findITerm A] connect [$bterm getNet]
  [$buffer findITerm Y] connect $previous
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [[$block getCoreArea] xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set output_net [[$block findBTerm "scan_out\[$port\]"] getNet]
  set driver [$output_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
  } else {
    error "top: scan_out\[$port\] has no port buffer to stitch to"
  }
  set tie_net [$input getNet]
  $input disconnect
  $input connect $previous
  foreach iterm [$tie_net getITerms] {
    set tie [$iterm getInst]
    if {[string match TIE* [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy $tie
    }
  }

  puts $chain_file "chain $port [llength $order]"
  foreach inst $order { puts $chain_file "  [$inst getName]" }
  puts "top: chain $port stitched, [llength $order] flops, ends on [[lindex $order end] getName]"
}
close $chain_file
