# Top-level floorplan

source [file join [file dirname [info script]] setup.tcl]

# Read the netlist and the functional constraints
top_read_lefs
read_verilog $top_dir/1_synth.v
link_design dqrx_top
source $kit/setRC.tcl
top_dont_use
top_read_sdc high_rate

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc snap {value grid} { return [expr {round(ceil($value / $grid - 1e-6)) * $grid}] }

# Find the macros by master: partitions in channel order, each channel's two
# banks, the store and the log
set partitions {}
set banks {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  set macro_area [expr {$macro_area + $area}]
  set name [$inst getName]
  switch [$master getName] {
    dqrx_channel { lappend partitions $name }
    fakeram7_64x256 {
      if {![regexp {^u_rr(\d)\.} $name -> n]} { error "top: bank $name belongs to no read-return unit" }
      dict lappend banks $n $name
    }
    fakeram7_128x64 { set store $name }
    fakeram_256x64 { set log $name }
  }
}
set partitions [lsort $partitions]
if {[llength $partitions] != 4} { error "top: expected 4 partitions, found [llength $partitions]" }
foreach n {0 1 2 3} {
  if {[llength [dict get $banks $n]] != 2} { error "top: channel $n has no pair of banks" }
  dict set banks $n [lsort [dict get $banks $n]]
}
if {![info exists store] || ![info exists log]} { error "top: the store or the log is missing" }

proc size_of {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}
lassign [size_of [lindex $partitions 0]] channel_width channel_height
lassign [size_of [lindex [dict get $banks 0] 0]] bank_width bank_height
lassign [size_of $store] store_width store_height
lassign [size_of $log] log_width log_height

# Grids: x steps keep M5 pins and sites aligned, y steps keep rows and M4 pins
set x_grid 0.432
set y_grid 2.16
set margin $core_margin

# Width from the west column and the row of partitions
set channel_x0 [snap [expr {$west_column + 2.5}] $x_grid]
set channel_pitch [snap [expr {$channel_width + $channel_gap}] $x_grid]
if {$channel_pitch - $channel_width >= 12.0} { error "top: partitions would stand 12 um or more apart" }
set die_width [snap [expr {$channel_x0 + 3 * $channel_pitch + $channel_width + $east_margin}] $x_grid]

# Height from the routed area at the target utilization, no lower than the
# stack of band, partition, bank and the output logic above the banks.
# Utilization counts against the core, inside the margins.
set core_width [expr {$die_width - 2 * $margin}]
set routed_area [expr {$macro_area + $cell_growth * $cell_area}]
set area_height [expr {$routed_area / $utilization / $core_width + 2 * $margin}]
set stack_height [expr {$margin + $band_height + $channel_height + $bank_channel + $bank_height + $north_strip + $margin}]
set die_height [snap [expr {max($area_height, $stack_height)}] $y_grid]
puts [format "top: macros %.0f um2, cells %.0f um2, height %.1f um from area and %.1f um from the stack" \
  $macro_area $cell_area $area_height $stack_height]
set core_area [expr {$core_width * ($die_height - 2 * $margin)}]
puts [format "top: die %.3f x %.3f um, utilization %.1f%% after synthesis, %.1f%% expected after routing" \
  $die_width $die_height [expr {100 * ($macro_area + $cell_area) / $core_area}] \
  [expr {100 * $routed_area / $core_area}]]

# Die and rows
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $kit/openRoad/make_tracks.tcl

# Place the partitions in a row above the port-buffer band
set channel_y [expr {$margin + $band_height}]
foreach n {0 1 2 3} {
  set x [expr {$channel_x0 + $n * $channel_pitch}]
  place_macro -macro_name [lindex $partitions $n] -location [list $x $channel_y] -orientation R0
}

# Place each channel's banks above it, pins facing the read-return logic
# between them
set channel_top [expr {$channel_y + $channel_height}]
set bank_y [expr {floor(($channel_top + $bank_channel) / $y_grid + 1e-6) * $y_grid}]
if {$bank_y - $channel_top >= 12.0} { error "top: the banks would stand 12 um or more above the partitions" }
puts [format "top: channel of %.2f um between the partitions and the banks" [expr {$bank_y - $channel_top}]]
foreach n {0 1 2 3} {
  set centre [expr {$channel_x0 + $n * $channel_pitch + $channel_width / 2}]
  set left [snap [expr {$centre - $bank_gap / 2 - $bank_width}] $x_grid]
  set right [snap [expr {$centre + $bank_gap / 2}] $x_grid]
  lassign [dict get $banks $n] left_bank right_bank
  place_macro -macro_name $left_bank -location [list $left $bank_y] -orientation MY
  place_macro -macro_name $right_bank -location [list $right $bank_y] -orientation R0
}

# Place the store and the log on the east side of the west column, pins
# facing the register port and sequencer
set sram_x [snap [expr {$channel_x0 - 4.32 - $store_width}] $x_grid]
set store_y [snap [expr {$die_height / 2 - 34.0}] $y_grid]
set log_y [snap [expr {$store_y + $store_height + 8.0}] $y_grid]
place_macro -macro_name $store -location [list $sram_x $store_y] -orientation R0
place_macro -macro_name $log -location [list $sram_x $log_y] -orientation R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "top: %-20s %-5s at %8.3f %8.3f" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
  }
}
top_check_macros

# Cut rows around the macros and insert taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 1.08 -halo_width_y 0.54

# Pin tracks
set m5_offset 0.012
set m5_pitch 0.048
set m4_offset 0.012
set m4_pitch 0.048
proc on_track {value offset pitch} {
  return [format %.3f [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]]
}

# Place the PHY, word-clock and word-reset pins on the south edge, each under
# the partition pin that it feeds
set south 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(phy_sample|phy_code|phy_valid|wclk_f|wclk_h|rst_wclk_n)([0-3])(\[[0-9]+\])?$} $name -> base n bit]} continue
  set partition [lindex $partitions $n]
  set iterm [[$block findInst $partition] findITerm $base$bit]
  if {$iterm eq "NULL"} { error "top: $partition has no pin $base$bit for $name" }
  set box [$iterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  place_pin -pin_name $name -layer M5 -location [list $x 0.144] -pin_size {0.024 0.288}
  incr south
}

# Place the read-return pins of each channel on the north edge above its bank gap
set north 0
set step [expr {3 * $m5_pitch}]
foreach n {0 1 2 3} {
  set names [list rr_valid$n rr_ready$n]
  for {set i 0} {$i < 256} {incr i} { lappend names "rr_data$n\[$i\]" }
  set centre [expr {$channel_x0 + $n * $channel_pitch + $channel_width / 2}]
  set x [on_track [expr {$centre - $step * [llength $names] / 2}] $m5_offset $m5_pitch]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x [expr {$die_height - 0.144}]] -pin_size {0.024 0.288}
    set x [expr {$x + $step}]
    incr north
  }
}

# Place the core clock at the middle of the north edge, between channels 1 and 2
place_pin -pin_name core_clk -layer M5 -location [list [on_track [expr {$die_width / 2}] $m5_offset $m5_pitch] [expr {$die_height - 0.144}]] -pin_size {0.024 0.288}
incr north

# Place the test, reset and register-port pins on the west edge
set names {scan_clk test_mode scan_en}
for {set i 35} {$i >= 0} {incr i -1} { lappend names "scan_in\[$i\]" "scan_out\[$i\]" }
lappend names rst_core_n reg_req reg_we reg_ack
for {set i 15} {$i >= 0} {incr i -1} { lappend names "reg_addr\[$i\]" }
for {set i 31} {$i >= 0} {incr i -1} { lappend names "reg_wdata\[$i\]" "reg_rdata\[$i\]" }
set step [expr {12 * $m4_pitch}]
set y [on_track [expr {$die_height / 2 + $step * [llength $names] / 2}] $m4_offset $m4_pitch]
set west 0
foreach name $names {
  place_pin -pin_name $name -layer M4 -location [list 0.144 $y] -pin_size {0.288 0.024}
  set y [expr {$y - $step}]
  incr west
}

puts "top: pins on the south $south, north $north, west $west edge"
if {$south + $north + $west != [llength [$block getBTerms]]} {
  error "top: [expr {[llength [$block getBTerms]] - $south - $north - $west}] pins have no place"
}

top_save $top_dir/2_floorplan.odb
