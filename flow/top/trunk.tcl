# Partition core-clock trunk, sourced by the tree stage after the tree
#
# On build r10 the tree builder balanced the partitions' core clock pins,
# through their Liberty insertion, against the top's registers: it reached
# the pin of u_ch3 482 ps after the port and put 12 delay buffers (about
# 280 ps at SS) ahead of the top's clock mux to meet it, so the top's
# registers sat about 1 ns from the port. Here the pins, which the tree stage
# kept off the port's net while the tree was built, get a fixed trunk: a
# root buffer beside the port, a chain down the gap between the middle bank
# pairs, and a spine in the band between the partitions and the banks, over
# the partitions' north-edge pins, that branches at the outer gaps, one
# buffer every hop. The balancing stage then delays whichever side is
# earlier, the top's clock mux or each partition's pin. On build r11 the
# pins were on the partitions' south edge and the spine ran in the port
# band, so the trunk crossed the die twice (about 300 ps at SS), and the
# atoms' launch and capture clocks shared almost no path.
#
# The partitions' scan clock pins get a trunk of the same shape, rooted
# beside the top's scan-clock NAND, so that in shift they meet SCAN_CLK as
# late as the top's registers do through the mux and the core tree. On build
# r11 they hung on the port's net and sign-off read scan_shift hold at
# -463.2 ps at SS_shift from u_ch0's atoms into the bank registers (u_ch0,
# nearest the scan clock port, worst; u_ch1 -264.1 ps).

set trunk_cell BUFx16f_ASAP7_75t_L
# Longest wire between two trunk buffers, in um
set trunk_hop 100.0

set dbu [$block getDbUnitsPerMicron]
set row_box [[lindex [$block getRows] 0] getBBox]
set row_height [expr {([$row_box yMax] - [$row_box yMin]) / double($dbu)}]

# A trunk buffer from a net to a new net, at a location in um
proc trunk_buffer {name input x y} {
  global block dbu trunk_cell
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_cell] $name]
  if {$inst eq "NULL"} {
    error "top: the trunk buffer $name could not be created"
  }
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $output
}

# Points every hop along a straight run from one coordinate to another,
# the end included
proc hops {from to} {
  global trunk_hop
  set length [expr {abs($to - $from)}]
  set count [expr {max(1, int(ceil($length / $trunk_hop - 1e-6)))}]
  set points {}
  for {set index 1} {$index <= $count} {incr index} {
    lappend points [expr {$from + ($to - $from) * $index / double($count)}]
  }
  return $points
}

# The partitions, their pins and the gap between the middle two
set boxes {}
foreach n {0 1 2 3} {
  set inst [$block findInst u_ch$n]
  if {$inst eq "NULL"} {
    error "top: no partition u_ch$n"
  }
  set box [$inst getBBox]
  dict set boxes $n [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set gap_x [expr {([lindex [dict get $boxes 1] 1] + [lindex [dict get $boxes 2] 0]) / 2.0}]

# Spines run in the port band's upper rows or just above the partitions
set band_group [$block findGroup port_band]
if {$band_group eq "NULL"} {
  error "top: the port band group is missing"
}
set partition_bottom [lindex [dict get $boxes 0] 2]
set partition_top [lindex [dict get $boxes 0] 3]

# A trunk from a net to one pin of each partition: a root buffer at a
# location, a chain down the gap to the band, and a spine each way to the gap
# between the outer two partitions of its side, then a branch to each of
# their pins, so that every pin has the same number of buffers and about the
# same wire behind it (with a buffer at each pin on the way instead, the
# inner pins came 104 ps ahead of the outer ones, and the delay cells that
# the balancing stage then put at the inner pins found room only about 90 um
# away, at the partitions' edges). The root's short run across to the gap
# needs no buffer of its own. Offset moves the chain and the branches east,
# so that two trunks lie side by side. A spine in the port band joins the
# band's group. Returns the trunk's buffers.
proc top_partition_trunk {root_name prefix source_net root_x root_y pin_name offset spine_y} {
  global block boxes gap_x partition_bottom band_group
  set chain_x [expr {$gap_x + $offset}]
  set pin_x {}
  foreach n {0 1 2 3} {
    set pin_box [[[$block findInst u_ch$n] findITerm $pin_name] getBBox]
    dict set pin_x $n [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  }

  set net [trunk_buffer $root_name $source_net $root_x $root_y]
  set cells [list $root_name]
  set step 0
  foreach y [hops $root_y $spine_y] {
    set net [trunk_buffer ${prefix}_gap_[incr step] $net $chain_x $y]
    lappend cells ${prefix}_gap_$step
  }
  set spine_root $net

  set spine_cells {}
  foreach {side pair} {west {0 1} east {2 3}} {
    lassign $pair left right
    set branch_x [expr {([lindex [dict get $boxes $left] 1] + [lindex [dict get $boxes $right] 0]) / 2.0 + $offset}]
    set net $spine_root
    set step 0
    foreach point [hops $chain_x $branch_x] {
      set name ${prefix}_${side}_[incr step]
      set net [trunk_buffer $name $net $point $spine_y]
      lappend spine_cells $name
    }
    set branch_net $net
    foreach n $pair {
      set net $branch_net
      set step 0
      foreach point [hops $branch_x [dict get $pin_x $n]] {
        set name ${prefix}_u_ch${n}_[incr step]
        set net [trunk_buffer $name $net $point $spine_y]
        lappend spine_cells $name
      }
      set pin [[$block findInst u_ch$n] findITerm $pin_name]
      if {[$pin getNet] ne "NULL"} {
        error "top: u_ch$n/$pin_name is already connected to [[$pin getNet] getName]"
      }
      $pin connect $net
    }
  }
  if {$spine_y < $partition_bottom} {
    foreach name $spine_cells {
      $band_group addInst [$block findInst $name]
    }
  }
  lappend cells {*}$spine_cells

  # Stop unless every pin hangs on the trunk
  foreach n {0 1 2 3} {
    set net [[[$block findInst u_ch$n] findITerm $pin_name] getNet]
    if {$net eq "NULL" || ![string match ${prefix}_* [$net getName]]} {
      error "top: u_ch$n/$pin_name is not on the trunk"
    }
  }
  puts "top: partition $pin_name trunk of [llength $cells] buffers, hop $::trunk_hop um"
  return $cells
}

# Core clock: root beside the port, one row under the clock mux, spine two
# rows above the partitions' north edge
set port_net [[$block findBTerm core_clk] getNet]
lassign [[$block findInst u_core_nand_func.u_nand] getLocation] mux_x mux_y
set trunk_cells [top_partition_trunk core_clk_partition_buffer core_trunk $port_net \
  [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu) - $row_height}] core_clk 0.0 \
  [expr {$partition_top + 2 * $row_height}]]

# Scan clock: the scan clock pins leave whatever net repair built from the
# port, and the trunk takes SCAN_CLK where the top's own scan-clock NAND takes
# it, its root three rows under that NAND, the chain and branches 3 um east
# of the core clock's and the spine four rows under the pins. Buffers that
# fed only those pins are removed.
set scan_nand [$block findInst u_core_nand_scan.u_nand]
set scan_net [[$scan_nand findITerm A] getNet]
set seen_port 0
set trace $scan_net
for {set depth 0} {$depth < 40} {incr depth} {
  if {"scan_clk" in [lmap bterm [$trace getBTerms] {$bterm getName}]} {
    set seen_port 1
    break
  }
  set driver [$trace getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
  set trace [[[$driver getInst] findITerm A] getNet]
  if {$trace eq "NULL"} break
}
if {!$seen_port} {
  error "top: u_core_nand_scan.u_nand/A does not lead back to the scan_clk port through buffers"
}
set pending {}
foreach n {0 1 2 3} {
  set pin [[$block findInst u_ch$n] findITerm scan_clk]
  if {[$pin getNet] ne "NULL"} {
    lappend pending [[$pin getNet] getName]
  }
  $pin disconnect
}
set removed 0
while {[llength $pending]} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set upstream [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if {$upstream ne "NULL"} {
    lappend pending [$upstream getName]
  }
}
puts "top: $removed buffers that fed only the partitions' scan clock pins removed"
lassign [$scan_nand getLocation] scan_x scan_y
set scan_cells [top_partition_trunk scan_clk_partition_buffer scan_trunk $scan_net \
  [expr {$scan_x / double($dbu)}] [expr {$scan_y / double($dbu) - 3 * $row_height}] scan_clk 3.0 \
  [expr {$partition_bottom - 4 * $row_height}]]
# The functional modes leave SCAN_CLK untimed, so keep repair off this trunk,
# once its supplies are connected: global_connect skips cells kept from
# change (on the first try the balancing stage's supply check found the
# trunk's 22 supply pins open).
global_connect
foreach name $scan_cells {
  set inst [$block findInst $name]
  $inst setDoNotTouch 1
  [[$inst findITerm Y] getNet] setDoNotTouch 1
}
lappend trunk_cells {*}$scan_cells
puts "top: partition trunks of [llength $trunk_cells] $trunk_cell buffers"
