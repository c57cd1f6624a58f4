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

# Global placement, timing driven
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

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
