# Top-level global placement

source [file join [file dirname [info script]] setup.tcl]
top_load $top_dir/2_pdn.odb
top_read_sdc high_rate

# Free the scan enable, which the functional constraints hold at 0, so that
# repair buffers its fanout for shift.
unset_case_analysis [get_ports scan_en]
top_check_macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffer every switching port. buffer_ports leaves out test_mode, which case
# analysis holds, so it gets its buffer on its own.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set net [[$block findBTerm test_mode] getNet]
insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name test_buffer_test_mode

# Find the buffer of a port
proc port_buffer_of {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match "*BUF*" [[$inst getMaster] getName]]} { return $inst }
  }
  return NULL
}

# Find the band under the partitions: the rows below their lowest edge
set band_top 1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dqrx_channel"} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
  }
}
set band_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $band_top} { lappend band_rows $row }
}
if {![llength $band_rows]} { error "top: no rows under the partitions" }
set band_rows [lsort -decreasing -command {apply {{a b} {
  expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
}}} $band_rows]

# Mark the sites that taps and end caps already take
set site_width [[[lindex $band_rows 0] getSite] getWidth]
array set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMax] > $band_top || [[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  foreach row $band_rows {
    set row_box [$row getBBox]
    if {[$box yMin] != [$row_box yMin]} continue
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
      set taken($row,[expr {($x - [$row_box xMin]) / $site_width}]) 1
    }
  }
}

# Place the buffer of each south-edge port straight above its pin, in the
# first band row with room, moving sideways only when every row is full there
set south {}
foreach bterm [$block getBTerms] {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] != 0} continue
  set inst [port_buffer_of $bterm]
  if {$inst eq "NULL"} continue
  lappend south [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
}
set placed 0
set moved 0
foreach entry [lsort -integer -index 0 $south] {
  lassign $entry x inst
  set width [expr {[[$inst getMaster] getWidth] / $site_width}]
  set done 0
  for {set shift 0} {$shift < 400 && !$done} {incr shift} {
    foreach side [expr {$shift ? {1 -1} : {1}}] {
      foreach row $band_rows {
        set row_box [$row getBBox]
        set first [expr {int(round(($x - $width * $site_width / 2.0 - [$row_box xMin]) / $site_width)) + $side * $shift}]
        if {$first < 0 || $first + $width > [$row getSiteCount]} continue
        set free 1
        for {set site $first} {$site < $first + $width} {incr site} {
          if {[info exists taken($row,$site)]} { set free 0; break }
        }
        if {!$free} continue
        for {set site $first} {$site < $first + $width} {incr site} { set taken($row,$site) 1 }
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {[$row_box xMin] + $first * $site_width}] [$row_box yMin]
        $inst setPlacementStatus FIRM
        $inst rename band_[$inst getName]
        set done 1
        if {$shift} { incr moved }
        break
      }
      if {$done} break
    }
  }
  if {!$done} { error "top: no room in the band for [$inst getName]" }
  incr placed
}
puts "top: $placed port buffers placed in the south band, $moved of them beside their pin"

# Place the core clock mux beside the core_clk pin. Left free, the placer
# spreads its three NAND2 stages over the die, and the tree builder then
# builds a tree at every stage. Repair skips gate cloning at the top, which
# split the mux output before.
set clock_pin [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set clock_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set clock_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $clock_x && [$box xMax] > $clock_x && ($clock_row eq "" || [$box yMax] > [[$clock_row getBBox] yMax])} {
    set clock_row $row
  }
}
if {$clock_row eq ""} { error "top: no row under the core_clk pin" }
set row_box [$clock_row getBBox]
set gates {}
set span 0
foreach name {u_core_nand_scan.u_nand u_core_nand_func.u_nand u_core_nand_out.u_nand} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "top: clock mux gate $name is missing" }
  lappend gates $inst
  set span [expr {$span + [[$inst getMaster] getWidth] + $site_width}]
}

# Step east from the pin past any tap or end cap in the row
set x [expr {[$row_box xMin] + (($clock_x - [$row_box xMin]) / $site_width - 6) * $site_width}]
set blocked 1
while {$blocked} {
  set blocked 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box yMin] != [$row_box yMin]} continue
    if {[$box xMax] > $x && [$box xMin] < $x + $span} {
      set x [expr {[$row_box xMin] + (([$box xMax] - [$row_box xMin] + $site_width - 1) / $site_width + 1) * $site_width}]
      set blocked 1
      break
    }
  }
}
foreach inst $gates {
  $inst setOrient [$clock_row getOrient]
  $inst setLocation $x [$row_box yMin]
  $inst setPlacementStatus FIRM
  set x [expr {$x + [[$inst getMaster] getWidth] + $site_width}]
}
puts [format "top: core clock mux placed at %.2f %.2f um" [expr {$clock_x / double($dbu)}] [expr {[$row_box yMin] / double($dbu)}]]

# Keep every other cell out of the band while cells are placed
set core [$block getCoreArea]
set keep_out [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $band_top]

# Find the box of each read-return unit, the gap between its banks from the
# banks' lower edge up to the north edge, where its ports are. Find the box
# of each channel's request stage, the channel between the partition and its
# banks below the partition's control pins.
set boxes {}
foreach n {0 1 2 3} {
  set partition [$block findInst u_ch$n]
  if {$partition eq "NULL"} { error "top: no partition u_ch$n" }
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string first u_rr$n. [$inst getName]] == 0} {
      lappend banks [$inst getBBox]
    }
  }
  if {[llength $banks] != 2} { error "top: u_rr$n has [llength $banks] banks, not 2" }
  lassign [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $banks] left right
  set gap_left [$left xMax]
  set gap_right [$right xMin]
  set bank_bottom [expr {min([$left yMin], [$right yMin])}]
  if {$gap_right <= $gap_left} { error "top: the banks of u_rr$n leave no gap" }
  dict set boxes u_rr$n. [list $gap_left $bank_bottom $gap_right [$core yMax]]
  dict set bank_span $n [list [$left xMin] [$right xMax] $bank_bottom]

  set pin_left Inf
  set pin_right -Inf
  foreach iterm [$partition getITerms] {
    if {![regexp {^(ctl|sts)_} [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    set pin_left [expr {min($pin_left, [$box xMin])}]
    set pin_right [expr {max($pin_right, [$box xMax])}]
  }
  if {$pin_left == Inf} { error "top: u_ch$n has no control pins" }
  dict set boxes "g_ctl\[$n\]." [list [expr {min($pin_left, $gap_left)}] [[$partition getBBox] yMax] \
    [expr {max($pin_right, $gap_right)}] $bank_bottom]
}

# Put the request pipeline and the read-data capture in the middle of the
# four request stages, between the banks of u_rr1 and u_rr2. Left in the
# west column beside the port, the request fields were 650 um from the stage
# of u_ch3, a whole cycle of wire (setup -207.2 ps at SS at global route,
# build r13), and the read data a whole die from the stage of u_ch3
# (-452.2 ps, build r14). The register port's own request registers and the
# second read-data stage stay free, so that they settle beside their logic
# in the west.
# The box reaches down into the channel, where the wires to the request
# stages run, and 30 um above the banks' lower edge. Its cells are spread
# over it after placement (below). A bracket ends the read-data key, which
# would otherwise take in the second stage too.
set middle_prefixes {ctl_req_pipe ctl_we_pipe ctl_addr_pipe ctl_wdata_pipe u_regs.part_rdata[}
set middle_reach 30.0
lassign [dict get $bank_span 1] - centre_left centre_bottom
lassign [dict get $bank_span 2] centre_right - bottom
set centre_bottom [expr {max($centre_bottom, $bottom)}]
if {$centre_right <= $centre_left} { error "top: no room between the banks of u_rr1 and u_rr2" }
set middle_bottom [[[$block findInst u_ch1] getBBox] yMax]
set middle_top [expr {$centre_bottom + int($middle_reach * $dbu)}]
foreach prefix $middle_prefixes {
  dict set boxes $prefix [list $centre_left $middle_bottom $centre_right $middle_top]
}

# Box the register port's request fields and the second read-data stage in
# the channel at the west end, between the west column's SRAMs and the banks
# of u_rr0, beside the sequencer and the read mux. Left free on build r17,
# the second read-data stage settled at a mean x of 279 um, halfway back to
# the middle stage, so that its wire into the read mux carried logic again.
set west_prefixes {u_regs.ctl_we u_regs.ctl_addr u_regs.ctl_wdata u_regs.part_rdata_pipe u_regs.part_done_pipe}
set west_left [$core xMin]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMax] < [lindex [dict get $bank_span 0] 0]} {
    set west_left [expr {max($west_left, [$box xMax])}]
  }
}
lassign [dict get $bank_span 0] west_right - west_top
set west_bottom [[[$block findInst u_ch0] getBBox] yMax]
if {$west_right <= $west_left} { error "top: no room between the west column's SRAMs and the banks of u_rr0" }
foreach prefix $west_prefixes {
  dict set boxes $prefix [list $west_left $west_bottom $west_right $west_top]
}

# Global placement, timing driven
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# Collect each read-return unit and request stage by name, with the
# unnamed logic that only feeds it or is fed by it alone: synthesis leaves
# the unit's name on its registers but not on its gates, such as the drop
# counter's increment.
# The database keeps a backslash before each bracket of a name, so it is
# dropped before the names are compared.
set owner {}
proc only_owner {inst loads} {
  global owner
  set prefix ""
  set found 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    if {$loads ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
    set others [expr {$loads ? [[$iterm getNet] getITerms] : [list [[$iterm getNet] getFirstOutput]]}]
    foreach other $others {
      if {$other eq "NULL"} { return "" }
      if {$loads && [$other isOutputSignal]} continue
      set id [[$other getInst] getId]
      if {![dict exists $owner $id] || ($prefix ne "" && [dict get $owner $id] ne $prefix)} { return "" }
      set prefix [dict get $owner $id]
      incr found
    }
  }
  return [expr {$found ? $prefix : ""}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  foreach prefix [dict keys $boxes] {
    if {[string first $prefix $name] == 0} {
      dict set owner [$inst getId] $prefix
      break
    }
  }
}
set added 1
while {$added} {
  set added 0
  foreach inst [$block getInsts] {
    if {[dict exists $owner [$inst getId]] || [string first . [$inst getName]] >= 0 || [[$inst getMaster] isBlock]} continue
    set prefix [only_owner $inst 1]
    if {$prefix eq ""} { set prefix [only_owner $inst 0] }
    if {$prefix ne ""} {
      dict set owner [$inst getId] $prefix
      set added 1
    }
  }
}

# Move each of these cells that the placer left outside its box to the
# nearest spot inside, for legalization to settle. Left free, the placer put
# every drop counter in the west column beside the register port's read mux,
# about 640 um from the partition's atom_valid pin (setup -124 ps at SS on
# build r11). Fences in global placement made it diverge (GPL-0305), and the
# detailed placer would keep the repair and clock buffers of later stages,
# which join no group, out of a fence.
set margin [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
dict for {prefix box} $boxes {
  lassign $box x0 y0 x1 y1
  set members 0
  set moved 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {![dict exists $owner [$inst getId]] || [dict get $owner [$inst getId]] ne $prefix} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    incr members
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    lassign [$inst getLocation] x y
    set inside_x [expr {min(max($x, $x0 + $margin), $x1 - $margin - [$master getWidth])}]
    set inside_y [expr {min(max($y, $y0 + $margin), $y1 - $margin - [$master getHeight])}]
    if {$inside_x != $x || $inside_y != $y} {
      $inst setLocation $inside_x $inside_y
      incr moved
    }
  }
  if {!$members} {
    if {[regexp {^(u_(rr|regs)|ctl_)} $prefix]} { error "top: no cell belongs to $prefix" }
    puts "top: no cell belongs to $prefix, so it gets no box"
    continue
  }
  set room [expr {double($x1 - $x0) * ($y1 - $y0) * $place_density}]
  if {$area > $room} {
    error [format "top: the cells of %s need %.1f um2, over the %.1f um2 of their box at the placement density" \
      $prefix [expr {$area / $dbu / $dbu}] [expr {$room / $dbu / $dbu}]]
  }
  puts [format "top: %d of the %d cells of %s and its logic moved into their box of %.1f by %.1f um" $moved \
    $members $prefix [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
}

# Spread the cells of the middle box and of each request stage evenly over
# their box, in columns by their placed x and then by y within each column.
# Moved to the nearest spot inside, they stacked up along the box's edge: on
# build r15 about 1,600 cells of the middle box stood in 20 by 20 um beside
# a bank's pins, and detailed routing left 3,500 of its 8,228 violations in
# that spot after its second iteration.
proc spread_box {prefixes} {
  global block boxes owner margin dbu
  set cells {}
  foreach inst [$block getInsts] {
    if {[dict exists $owner [$inst getId]] && [dict get $owner [$inst getId]] in $prefixes &&
        [$inst getPlacementStatus] eq "PLACED"} {
      lappend cells [list {*}[$inst getLocation] $inst]
    }
  }
  if {![llength $cells]} { error "top: the box of $prefixes holds no cell" }
  lassign [dict get $boxes [lindex $prefixes 0]] x0 y0 x1 y1
  set x0 [expr {$x0 + $margin}]
  set y0 [expr {$y0 + $margin}]
  set x1 [expr {$x1 - $margin}]
  set y1 [expr {$y1 - $margin}]
  set count [llength $cells]
  set columns [expr {max(1, int(round(sqrt($count * double($x1 - $x0) / ($y1 - $y0)))))}]
  set per_column [expr {int(ceil(double($count) / $columns))}]
  set cells [lsort -integer -index 0 $cells]
  for {set column 0} {$column < $columns} {incr column} {
    set members [lsort -integer -index 1 [lrange $cells [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
    set x [expr {$x0 + int(($column + 0.5) * ($x1 - $x0) / $columns)}]
    set rows [llength $members]
    for {set row 0} {$row < $rows} {incr row} {
      set inst [lindex $members $row 2]
      set y [expr {$y0 + int(($row + 0.5) * ($y1 - $y0) / $rows)}]
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    }
  }
  puts [format "top: %d cells of %s spread over %d columns of %.1f by %.1f um" $count [lindex $prefixes 0] \
    $columns [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
}
spread_box $middle_prefixes
spread_box $west_prefixes
foreach n {0 1 2 3} {
  spread_box [list "g_ctl\[$n\]."]
}

# Move the partitions' status registers beside their loads in the register
# port and the sequencer. Placed halfway, they left the decode into the
# control clock gate's enable a long wire in the same cycle (setup -233.5 ps
# at SS in sign-off on build r07), while the wire from the partition pin has
# no logic and can take the whole cycle.
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^sts_(rate|wclk_reset)_q} [$inst getName]]} continue
  set x 0
  set y 0
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      lassign [[$load getInst] getLocation] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
      incr loads
    }
  }
  if {!$loads} { error "top: status register [$inst getName] drives nothing" }
  $inst setLocation [expr {$x / $loads}] [expr {$y / $loads}]
  incr moved
}
if {$moved != 8} { error "top: found $moved status registers, not 8" }
puts "top: $moved status registers moved beside their loads"

# Give each SRAM's clock gate a larger size. Left at ICGx1, the gate drove
# the SRAM's clock pin over up to 80 um of wire, and sign-off read 471.7 ps of
# slew at its output at SS on build r07, against 320 ps. The gate stays where
# the placer put it, beside the bank registers whose clock it shares: placed
# at the SRAM's pin instead, it took the SRAM's clock about 180 ps after the
# bank registers', which then wanted some 9,500 hold buffers more at the
# SRAMs' data inputs.
set sram_gate_master [[ord::get_db] findMaster $sram_gate_cell]
if {$sram_gate_master eq "NULL"} { error "top: no cell $sram_gate_cell" }
set gates_sized 0
foreach ram [$block getInsts] {
  if {![string match fakeram* [[$ram getMaster] getName]]} continue
  set clock_iterm [$ram findITerm clk]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} { error "top: SRAM [$ram getName] has no clock net" }
  set driver [[$clock_iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "top: the clock pin of SRAM [$ram getName] is not driven by a clock gate"
  }
  [$driver getInst] swapMaster $sram_gate_master
  incr gates_sized
}
if {$gates_sized != 10} { error "top: found $gates_sized SRAM clock gates, not 10" }
puts "top: $gates_sized SRAM clock gates sized to $sram_gate_cell"

# Scan chains by location
source [file join [file dirname [info script]] stitch.tcl]

top_save $top_dir/3_global.odb
