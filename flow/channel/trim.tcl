# Rate-mux trim load search

# A session either times every combination of trim cells at one corner
# (TRIM_DB, TRIM_SPEF, TRIM_CORNER, TRIM_OUT) or merges the tables of both
# corners into a choice (TRIM_TABLES, TRIM_CHOICE). Time one corner a
# session, because the timer mixes corners when several are loaded.
if {![info exists ::env(CHANNEL_DIR)]} {
  set ::env(CHANNEL_DIR) [expr {[info exists ::env(TRIM_DB)] ? [file dirname $::env(TRIM_DB)] : "."}]
}
source flow/channel/setup.tcl

# Search settings
set trim_mode high_rate
set trim_positions {u_rate_f u_rate_out u_test_w}
if {[info exists ::env(TRIM_POSITIONS)]} {
  set trim_positions $::env(TRIM_POSITIONS)
}
set trim_candidates {none}
foreach size {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f} {
  foreach flavour {SL L R} {
    lappend trim_candidates ${size}_ASAP7_75t_$flavour
  }
}
if {[info exists ::env(TRIM_CANDIDATES)]} {
  set trim_candidates $::env(TRIM_CANDIDATES)
}
# Narrowest phase that the PHY accepts, in ps
set pulse_bound 458.0
# Nodes that the pulse check judges
set trim_nodes {u_rate_out u_test_w}
# Wire from a driver to a new trim cell, per um of pin distance and per end
# (M2 and V1 of the platform's RC table)
set stub_ohm_per_um 46.2
set stub_ff_per_um 0.185
set stub_via_ohm 17.2

proc trim_fail {message} {
  puts "trim: $message"
  exit 1
}

# Merge session
if {[info exists ::env(TRIM_TABLES)]} {
  if {![info exists ::env(TRIM_CHOICE)]} {
    trim_fail "TRIM_CHOICE is not set"
  }
  set rows [dict create]
  set sites [dict create]
  set corners {}
  set sources {}
  foreach table $::env(TRIM_TABLES) {
    if {![file exists $table]} {
      trim_fail "$table is missing"
    }
    set handle [open $table]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    if {[lindex $lines end] ne "done"} {
      trim_fail "$table ends before its last line"
    }
    set header [split [lindex $lines 0] \t]
    if {[lindex $header 0] ne "corner" || [llength $header] != 4} {
      trim_fail "$table has no corner line"
    }
    lassign [lrange $header 1 end] corner database parasitics
    if {$corner in $corners} {
      trim_fail "$table repeats corner $corner"
    }
    lappend corners $corner
    lappend sources $corner $database $parasitics
    set positions [lrange [split [lindex $lines 1] \t] 1 end]
    if {[lindex [split [lindex $lines 1] \t] 0] ne "positions" || ![llength $positions]} {
      trim_fail "$table has no positions line"
    }
    if {[info exists merged_positions] && $positions ne $merged_positions} {
      trim_fail "$table has positions $positions, another table $merged_positions"
    }
    set merged_positions $positions
    set count 0
    foreach line [lrange $lines 2 end-1] {
      set fields [split $line \t]
      if {[lindex $fields 0] eq "site" && [llength $fields] == 4} {
        set stage [lindex $fields 1]
        if {[dict exists $sites $stage] && [dict get $sites $stage] ne [lrange $fields 2 3]} {
          trim_fail "$table puts the new $stage load elsewhere than another table"
        }
        dict set sites $stage [lrange $fields 2 3]
        continue
      }
      if {[lindex $fields 0] ne "row" || [llength $fields] != [llength $positions] + 5} {
        trim_fail "$table has an unknown line: $line"
      }
      set key [lrange $fields 1 [llength $positions]]
      dict set rows $key $corner [lrange $fields end-3 end]
      incr count
    }
    puts "trim: $table, $corner, $count combinations"
  }
  if {[lsort $corners] ne {FF SS}} {
    trim_fail "the tables cover corners $corners, not SS and FF"
  }

  # Worst phase of each combination over both corners and both nodes, to
  # 0.01 ps. The current masters come first in each table, and a tie keeps
  # the combination that changes the fewest cells.
  set current [lindex [dict keys $rows] 0]
  set ranking {}
  foreach key [dict keys $rows] {
    set result [dict get $rows $key]
    if {[dict size $result] != 2} {
      trim_fail "combination $key is missing at a corner"
    }
    set worst Inf
    foreach corner $corners {
      lassign [dict get $result $corner] rate_high rate_low test_high test_low
      set worst [expr {min($worst, $rate_high, $rate_low, $test_high, $test_low)}]
    }
    set changes 0
    foreach master $key original $current {
      incr changes [expr {$master ne $original}]
    }
    lappend ranking [list $key [format %.2f $worst] $changes]
  }
  set ranking [lsort -real -decreasing -index 1 [lsort -integer -index 2 $ranking]]
  puts [format "trim: current %s, worst phase %s ps" [join $current { }] \
    [lindex [lsearch -exact -inline -index 0 $ranking $current] 1]]
  foreach entry [lrange $ranking 0 9] {
    lassign $entry key worst changes
    puts [format "trim: %-64s worst phase %7.2f ps, %d changed" [join $key { }] $worst $changes]
  }
  lassign [lindex $ranking 0] key worst changes
  set handle [open $::env(TRIM_CHOICE) w]
  puts $handle "# Rate-mux trim loads"
  puts $handle ""
  foreach {corner database parasitics} $sources {
    puts $handle "# $corner: $database, $parasitics"
  }
  puts $handle [format "set trim_worst_phase %.2f" $worst]
  puts $handle "set trim_choice \{"
  foreach position $merged_positions master $key {
    puts $handle "  $position $master"
  }
  puts $handle "\}"
  puts $handle "set trim_sites \{"
  foreach position $merged_positions master $key original $current {
    if {$original eq "none" && $master ne "none" && ![dict exists $sites $position]} {
      trim_fail "the tables give no site for the new $position load"
    }
    if {[dict exists $sites $position]} {
      puts $handle "  $position \{[dict get $sites $position]\}"
    }
  }
  puts $handle "\}"
  puts $handle "set trim_expected \{"
  foreach corner $corners {
    puts $handle "  $corner \{[dict get $rows $key $corner]\}"
  }
  puts $handle "\}"
  close $handle
  puts [format "trim: best worst phase %.2f ps against %.1f ps, %s, written to %s" $worst $pulse_bound \
    [expr {$worst >= $pulse_bound ? "met" : "MISSED"}] $::env(TRIM_CHOICE)]
  exit
}

# Timing session
foreach variable {TRIM_DB TRIM_SPEF TRIM_CORNER TRIM_OUT} {
  if {![info exists ::env($variable)]} {
    trim_fail "$variable is not set"
  }
}
set corner $::env(TRIM_CORNER)
set spef $::env(TRIM_SPEF)
read_kit $corner
read_db $::env(TRIM_DB)
read_spef $spef
set ::clock_tree_built 1
read_mode_sdc $trim_mode
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set period [get_property [get_clocks WCLK_F] period]

# High and low phase at the judged nodes, as the pulse check takes them
proc measure {} {
  global trim_nodes period
  set phases {}
  foreach stage $trim_nodes {
    set pin [get_pins u_clkroot/$stage/u_nand/Y]
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {$rise in {"" INF -INF} || $fall in {"" INF -INF}} {
      trim_fail "$stage has no arrival"
    }
    lappend phases [expr {$fall - $rise}] [expr {$period - ($fall - $rise)}]
  }
  return $phases
}

# Centre of an instance pin in dbu
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Free sites of a fence that fit a width, nearest a point first. Fillers
# count as free, since the final stage adds them after the ECO.
proc free_site {region width x y} {
  global block
  set box [lindex [$region getBoundaries] 0]
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set inside {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    set bbox [$inst getBBox]
    if {[$bbox xMin] < [$box xMax] && [$bbox xMax] > [$box xMin] &&
        [$bbox yMin] < [$box yMax] && [$bbox yMax] > [$box yMin]} {
      lappend inside [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    }
  }
  set best ""
  for {set row [$box yMin]} {$row + $row_height <= [$box yMax]} {incr row $row_height} {
    for {set left [$box xMin]} {$left + $width <= [$box xMax]} {incr left [$site getWidth]} {
      set clear 1
      foreach taken $inside {
        lassign $taken x0 y0 x1 y1
        if {$x0 < $left + $width && $x1 > $left && $y0 < $row + $row_height && $y1 > $row} {
          set clear 0
          break
        }
      }
      if {!$clear} {
        continue
      }
      set distance [expr {abs($left + $width / 2 - $x) + abs($row + $row_height / 2 - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $left $row]
      }
    }
  }
  if {$best eq ""} {
    trim_fail "no free site of width $width in fence [$region getName]"
  }
  return [lrange $best 1 2]
}

# Find the trim positions: an existing load cell keeps its parasitics from
# the SPEF, a new one is placed on the nearest free site of the fence
set widest 0
foreach master $trim_candidates {
  if {$master eq "none"} {
    continue
  }
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    trim_fail "candidate $master is not in the kit"
  }
  set widest [expr {max($widest, [$cell getWidth])}]
}
set positions [dict create]
foreach stage $trim_positions {
  set stage_inst [$block findInst u_clkroot/$stage/u_nand]
  if {$stage_inst eq "NULL"} {
    trim_fail "no stage u_clkroot/$stage"
  }
  set driver [$stage_inst findITerm Y]
  set net [$driver getNet]
  set name u_clkroot/${stage}_trim_load
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    if {[[$inst findITerm A] getNet] ne $net} {
      trim_fail "$name does not load [$net getName]"
    }
    dict set positions $stage [dict create inst $inst net $net new 0 site {} \
      master [[$inst getMaster] getName]]
    $inst setDoNotTouch 0
    continue
  }
  lassign [pin_centre $driver] x y
  set group [$stage_inst getGroup]
  if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
    trim_fail "u_clkroot/$stage is in no fence"
  }
  set site [free_site [$group getRegion] $widest $x $y]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster [lindex [lsearch -all -inline -not -exact $trim_candidates none] 0]] $name]
  $inst setLocation {*}$site
  $inst setPlacementStatus PLACED
  dict set positions $stage [dict create inst $inst net $net new 1 site $site master none]
  puts "trim: new position $name at [lmap value $site {expr {$value / double($dbu)}}] um"
}

# Read the nets' parasitics from the SPEF, coupling grounded as read_spef
# does by default
set wanted [dict create]
dict for {stage position} $positions {
  dict set wanted [[dict get $position net] getName] $stage
}
set names [dict create]
set sections [dict create]
set handle [open $spef]
set section ""
while {[gets $handle line] >= 0} {
  if {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
    dict set names $index $name
  } elseif {[regexp {^\*D_NET (\S+) } $line -> net]} {
    set net [expr {[dict exists $names $net] ? [dict get $names $net] : $net}]
    set section [expr {[dict exists $wanted $net] ? $net : ""}]
  } elseif {$section ne ""} {
    if {$line eq "*END"} {
      set section ""
      continue
    }
    set fields {}
    foreach token [regexp -all -inline {\S+} $line] {
      if {[regexp {^(\*\d+)(:.*)?$} $token -> index suffix] && [dict exists $names $index]} {
        set token [dict get $names $index]$suffix
      }
      lappend fields $token
    }
    dict lappend sections $section $fields
  }
}
close $handle

proc add_cap {caps_name node value} {
  upvar $caps_name caps
  if {![dict exists $caps $node]} {
    dict set caps $node 0.0
  }
  dict set caps $node [expr {[dict get $caps $node] + $value}]
}

# Build each net's section from its pins, grounded caps and resistors
dict for {net stage} $wanted {
  if {![dict exists $sections $net]} {
    trim_fail "$spef has no parasitics for $net"
  }
  set part conn
  set pins {}
  set caps [dict create]
  set resistors {}
  set couplings {}
  foreach fields [dict get $sections $net] {
    switch -- [lindex $fields 0] {
      *CONN {set part conn; continue}
      *CAP {set part cap; continue}
      *RES {set part res; continue}
    }
    switch $part {
      conn {
        lappend pins $fields
      }
      cap {
        if {[llength $fields] == 3} {
          add_cap caps [lindex $fields 1] [lindex $fields 2]
        } else {
          lappend couplings [lrange $fields 1 end]
        }
      }
      res {
        lappend resistors [lrange $fields 1 end]
      }
    }
  }
  set own [dict keys $caps]
  foreach resistor $resistors {
    lappend own {*}[lrange $resistor 0 1]
  }
  foreach coupling $couplings {
    lassign $coupling first second value
    set node [expr {$first in $own ? $first : $second}]
    if {$node ni $own} {
      trim_fail "coupling $coupling of $net touches no node of the net"
    }
    add_cap caps $node $value
  }
  dict set positions $stage pins $pins
  dict set positions $stage caps $caps
  dict set positions $stage resistors $resistors
}

# Write one net's parasitics with its trim pin connected or not. A removed
# pin leaves its wire as an inner node, so the estimate keeps the stub.
set patch_dir [file rootname $::env(TRIM_OUT)]_spef
file mkdir $patch_dir
proc write_patch {stage connected} {
  global positions patch_dir design stub_ohm_per_um stub_ff_per_um stub_via_ohm dbu
  set position [dict get $positions $stage]
  set net [[dict get $position net] getName]
  set trim_pin [[dict get $position inst] getName]:A
  set inner $net:900001
  set pins {}
  set caps [dict get $position caps]
  set resistors [dict get $position resistors]
  foreach pin [dict get $position pins] {
    if {[lindex $pin 1] eq $trim_pin} {
      continue
    }
    lappend pins $pin
  }
  if {![dict get $position new]} {
    if {[dict exists $caps $trim_pin]} {
      dict set caps [expr {$connected ? $trim_pin : $inner}] [dict get $caps $trim_pin]
      if {!$connected} {
        dict unset caps $trim_pin
      }
    }
    set resistors [lmap resistor $resistors {
      lmap node $resistor {expr {$node eq $trim_pin && !$connected ? $inner : $node}}
    }]
  } elseif {$connected} {
    # Estimate the stub from the driver to a new cell
    set driver [[[dict get $position inst] getBlock] findInst u_clkroot/$stage/u_nand]
    lassign [pin_centre [$driver findITerm Y]] x0 y0
    lassign [pin_centre [[dict get $position inst] findITerm A]] x1 y1
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    dict set caps $trim_pin [expr {$length * $stub_ff_per_um * 1e-3}]
    lappend resistors [list [$driver getName]:Y $trim_pin [expr {2 * $stub_via_ohm + $length * $stub_ohm_per_um}]]
  }
  if {$connected} {
    lappend pins [list *I $trim_pin I *D [[[dict get $position inst] getMaster] getName]]
  }
  set total 0.0
  dict for {node value} $caps {
    set total [expr {$total + $value}]
  }
  set file $patch_dir/[string map {/ _} $net]_$connected.spef
  set handle [open $file w]
  puts $handle "*SPEF \"ieee 1481-1999\"\n*DESIGN \"$design\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
  puts $handle "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
  puts $handle "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
  puts $handle "*D_NET $net $total\n*CONN"
  foreach pin $pins {
    puts $handle [join $pin { }]
  }
  puts $handle *CAP
  set index 0
  dict for {node value} $caps {
    puts $handle "[incr index] $node $value"
  }
  puts $handle *RES
  set index 0
  foreach resistor $resistors {
    puts $handle "[incr index] [join $resistor { }]"
  }
  puts $handle *END
  close $handle
  return $file
}

# Put one master, or none, on a position, and reread the net's parasitics
# whenever its pins change
proc set_trim {stage master} {
  global positions
  set position [dict get $positions $stage]
  set inst [dict get $position inst]
  set iterm [$inst findITerm A]
  set connected [expr {[$iterm getNet] ne "NULL"}]
  if {$master ne "none" && [[$inst getMaster] getName] ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  if {$master eq "none" && $connected} {
    $iterm disconnect
    read_spef [write_patch $stage 0]
  } elseif {$master ne "none" && !$connected} {
    $iterm connect [dict get $position net]
    read_spef [write_patch $stage 1]
  }
  dict set positions $stage master $master
}

# Start each new position empty, and check that rereading an unchanged
# net's parasitics leaves the phases as they were
set start [measure]
dict for {stage position} $positions {
  if {[dict get $position new]} {
    read_spef [write_patch $stage 0]
  } else {
    read_spef [write_patch $stage 1]
  }
}
set current [lmap stage $trim_positions {dict get $positions $stage master}]
set again [measure]
foreach before $start after $again {
  if {abs($before - $after) > 0.01} {
    trim_fail "rewritten parasitics move the phases from $start to $again"
  }
}
puts [format "trim: %s %s, current %s: %s" $trim_mode $corner $current \
  [join [lmap value $start {format %.2f $value}] { }]]

# Time every combination, the current one first
set out [open $::env(TRIM_OUT) w]
puts $out [join [list corner $corner $::env(TRIM_DB) $spef] \t]
puts $out [join [concat positions $trim_positions] \t]
dict for {stage position} $positions {
  if {[dict get $position new]} {
    puts $out [join [concat site $stage [dict get $position site]] \t]
  }
}
proc write_row {out combination} {
  puts $out [join [concat row $combination [lmap value [measure] {format %.3f $value}]] \t]
}
write_row $out $current

# Order the combinations by which positions are empty, in Gray code, so
# that a pin is connected or disconnected only between groups. Each change
# rereads parasitics and retimes the whole design, while a swap retimes
# only the changed stages.
set masters [lsearch -all -inline -not -exact $trim_candidates none]
set combinations {}
set width [llength $trim_positions]
for {set code 0} {$code < (1 << $width)} {incr code} {
  set gray [expr {$code ^ ($code >> 1)}]
  set choices {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend choices [expr {($gray >> ($width - 1 - $bit)) & 1 ? $masters : "none"}]
  }
  if {("none" ni $trim_candidates && "none" in $choices) || ![llength $masters] && $gray} {
    continue
  }
  set group {{}}
  foreach choice $choices {
    set longer {}
    foreach partial $group {
      foreach master $choice {
        lappend longer [concat $partial [list $master]]
      }
    }
    set group $longer
  }
  lappend combinations {*}$group
}
set total [llength $combinations]
set started [clock seconds]
set index 0
foreach combination $combinations {
  incr index
  if {$combination eq $current} {
    continue
  }
  foreach stage $trim_positions master $combination {
    if {[dict get $positions $stage master] ne $master} {
      set_trim $stage $master
    }
  }
  write_row $out $combination
  if {$index % 5000 == 0} {
    puts "trim: $corner, $index of $total combinations timed in [expr {[clock seconds] - $started}] s"
  }
}

# Return to the current masters and check that the phases come back
foreach stage $trim_positions master $current {
  set_trim $stage $master
}
set final [measure]
foreach before $again after $final {
  if {abs($before - $after) > 0.001} {
    trim_fail "the phases of the current masters moved from $again to $final during the search"
  }
}
puts $out done
close $out
puts "trim: $corner, $total combinations written to $::env(TRIM_OUT)"
