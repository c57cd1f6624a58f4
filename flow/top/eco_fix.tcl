# Top-level fix round on the routed ECO database

source [file join [file dirname [info script]] setup.tcl]
set fix_script [info script]
set fix_dir $top_dir/fix
set eco_script [file join [file dirname [info script]] eco.tcl]

# Fix settings
set fix_slew_limit 320.0
set fix_slew_margin 10
set fix_repeater_cell BUFx16f_ASAP7_75t_R
set fix_repeater_length 100.0
set fix_setup_margin 5
set fix_modes {high_rate low_rate}
# Port registers: sign-off holds each register on a CORE_CLK port path
# within 5% of the period (41.7 ps) of the clock's mean register arrival at
# every corner. A leaf that holds port registers further out than the aim
# takes its clock from another net of the tree within reach of its buffer,
# where the timing of its paths allows (port_leaf_moves).
set fix_port_clock CORE_CLK
set fix_port_aim 30.0
set fix_port_reach 30.0
set fix_port_margin 10.0

# Procedures taken from eco.tcl, which runs its own stage when sourced: the
# registers behind the ports whose budgets count from a clock's mean arrival
proc source_procs {file names} {
  set handle [open $file]
  set chunk ""
  set found {}
  foreach line [split [read $handle] \n] {
    append chunk $line \n
    if {![info complete $chunk]} continue
    if {[regexp {^proc (\S+) } $chunk -> name] && $name in $names} {
      uplevel #0 $chunk
      lappend found $name
    }
    set chunk ""
  }
  close $handle
  foreach name $names {
    if {$name ni $found} {
      error "fix: no procedure $name in $file"
    }
  }
}
source_procs $eco_script {mean_budget_ports object_names note_budget is_sequential cells_behind_ports}

proc read_lines {file} {
  set handle [open $file]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  return $lines
}

# Run a session of eco.tcl or of this script, with its settings in the
# environment
proc run_session {name script settings} {
  global fix_dir
  set log $fix_dir/$name.log
  puts "fix: $name session started"
  if {[catch {exec env {*}$settings openroad -no_init -no_splash \
      -threads [ord::thread_count] -exit $script >& $log}]} {
    error "fix: the $name session failed, see $log"
  }
  puts "fix: $name session done"
}

# Constraints of one mode on extracted parasitics. The SPEF is read before
# the constraints, for the port budgets' reference registers, and again
# after them, for the port loads, as sign-off does.
proc read_mode {mode spef} {
  global clock_wire_layer bottom_routing_layer
  set_wire_rc -clock -layer $clock_wire_layer
  set_wire_rc -signal -layer $bottom_routing_layer
  estimate_parasitics -placement
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  top_read_sdc $mode
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
}

# Pins over a slew bound at SS, as {pin slew} pairs in ps
proc slew_pins {bound} {
  global fix_slew_limit
  set_max_transition $bound [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner SS
  set text [sta::redirect_string_end]
  set_max_transition $fix_slew_limit [current_design]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> pin limit slew]} {
      lappend pins $pin $slew
    } elseif {[regexp {VIOLATED} $line]} {
      error "fix: a slew line is not read: $line"
    }
  }
  return $pins
}

# Worst slack of one kind at one corner, in ps
proc worst {delay corner} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "fix: no $delay path at $corner"
  }
  return [get_property [lindex $paths 0] slack]
}

# Timing session, started below: worst setup and hold of one mode at one
# corner, and the slew count at SS. Only that corner's partition arrival
# enters the port budgets, as in sign-off.
if {[info exists ::env(TOP_FIX_MODE)]} {
  set mode $::env(TOP_FIX_MODE)
  set corner $::env(TOP_FIX_CORNER)
  set ::env(SIGNOFF_CORNER) $corner
  top_load $::env(TOP_FIX_DB)
  read_mode $mode $::env(TOP_FIX_SPEF)
  set out [open $::env(TOP_FIX_OUT) w]
  puts $out [join [list setup $corner [worst max $corner]] \t]
  puts $out [join [list hold $corner [worst min $corner]] \t]
  if {$corner eq "SS"} {
    puts $out [join [list slew [expr {[llength [slew_pins $fix_slew_limit]] / 2}]] \t]
  }
  puts $out done
  close $out
  exit
}

# Time every functional mode of a routed database on its own extraction, one
# corner a session
proc time_modes {phase odb} {
  global fix_dir fix_script eco_script fix_modes
  set spef $fix_dir/$phase.spef
  run_session ${phase}_extract $eco_script [list TOP_ECO_EXTRACT=$odb TOP_ECO_SPEF=$spef]
  set results {}
  foreach mode $fix_modes {
    foreach corner {SS FF} {
      set table $fix_dir/${phase}_${mode}_$corner.tsv
      run_session ${phase}_${mode}_$corner $fix_script [list TOP_FIX_MODE=$mode TOP_FIX_CORNER=$corner \
        TOP_FIX_DB=$odb TOP_FIX_SPEF=$spef TOP_FIX_OUT=$table]
      set lines [read_lines $table]
      if {[lindex $lines end] ne "done"} {
        error "fix: $table ends before its last line"
      }
      foreach line [lrange $lines 0 end-1] {
        set fields [split $line \t]
        switch [lindex $fields 0] {
          setup - hold {dict set results $mode [lindex $fields 0] [lindex $fields 1] [lindex $fields 2]}
          slew {dict set results $mode slew [lindex $fields 1]}
          default {error "fix: $table has an unknown line: $line"}
        }
      }
    }
    puts [format "fix: %s %s, setup %.1f ps at SS and %.1f ps at FF, hold %.1f ps at SS and %.1f ps at FF, %d pins over the slew limit" \
      $phase $mode [dict get $results $mode setup SS] [dict get $results $mode setup FF] \
      [dict get $results $mode hold SS] [dict get $results $mode hold FF] [dict get $results $mode slew]]
  }
  return $results
}

file mkdir $fix_dir $top_dir/reports
file delete -force {*}[glob -nocomplain $fix_dir/*]

# Time the ECO's result
set before [time_modes before $top_dir/5_eco.odb]

top_load $top_dir/5_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_mode high_rate $fix_dir/before.spef

set_routing_layers -signal $bottom_routing_layer-$top_routing_layer \
  -clock $bottom_clock_layer-$top_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Each cell's master and each net's pin count before the edits, to find
# the new and resized cells and the nets whose pins change
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pin_counts [dict create]
foreach net [$block getNets] {
  dict set pin_counts [$net getName] [llength [$net getITerms]]
}
set lines {}

# Port registers far from the clock's mean arrival. On build r23 one leaf
# of the west column (clknet_leaf_75) sat at the end of a 450 um branch of
# three long-wire buffers from the middle of the die; its 20 registers, 17
# of them the register port's port registers (u_regs.wdata_q,
# u_regs.reg_rdata), read +17 to +19 ps from the mean at SS and +45 to
# +47 ps at FF, where wire takes a larger share of the delay. A move of
# single registers to the leaves beside it failed on trial: the scan hops
# between neighbours on the leaf had only 17.5 to 29 ps of hold at FF. So
# the whole leaf moves: its buffer takes its clock from another net of the
# tree within reach, which keeps the paths inside the leaf as they were.
# Each candidate net is tried on placement-estimated parasitics; the change
# of the leaf's offsets from that estimate, added to the extracted reading,
# predicts its offsets and the slacks of the paths that leave or enter the
# leaf at both corners. The best candidate that keeps every such path
# within the margin is taken. Buffers left without a load are removed.
proc leaf_offsets {pins means net_name} {
  set found {}
  dict for {pin corners} $pins {
    if {[[[sta::sta_to_db_pin $pin] getNet] getName] ne $net_name} continue
    foreach corner {SS FF} {
      set offset [expr {([dict get $corners $corner] - [dict get $means $corner]) * 1e12}]
      if {![dict exists $found $corner] || abs($offset) > abs([dict get $found $corner])} {
        dict set found $corner $offset
      }
    }
  }
  return $found
}

# Worst setup and hold slack, in ps, of the paths that leave the leaf's
# registers for other registers (out) and that enter them from others (in)
proc leaf_path_slacks {leaf_insts} {
  set names [dict create]
  set clock_pins {}
  set data_pins {}
  foreach inst $leaf_insts {
    dict set names [$inst getName] 1
    lappend clock_pins [sta::find_pin "[$inst getName]/CLK"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
        lappend data_pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  set slacks {}
  foreach corner {SS FF} {
    foreach {kind delay} {setup max hold min} {
      foreach side {out in} {
        dict set slacks $side $kind $corner Inf
      }
      foreach path [find_timing_paths -path_delay $delay -corner $corner -from $clock_pins \
          -group_path_count 10000 -endpoint_path_count 1 -slack_max 200] {
        set end [sta::sta_to_db_pin [get_property $path endpoint]]
        if {$end ne "NULL" && $end ne "" && [dict exists $names [[$end getInst] getName]]} continue
        dict set slacks out $kind $corner [expr {min([dict get $slacks out $kind $corner], [get_property $path slack])}]
      }
      foreach path [find_timing_paths -path_delay $delay -corner $corner -to $data_pins \
          -group_path_count 10000 -endpoint_path_count 1 -slack_max 200] {
        set start [sta::sta_to_db_pin [get_property $path startpoint]]
        if {$start ne "NULL" && $start ne "" && [dict exists $names [[$start getInst] getName]]} continue
        dict set slacks in $kind $corner [expr {min([dict get $slacks in $kind $corner], [get_property $path slack])}]
      }
    }
  }
  return $slacks
}

# Predicted worst slack after the leaf moves later by move (in ps, at one
# corner): paths out of the leaf gain hold and lose setup, paths in the
# other way round
proc moved_slack {slacks kind corner move} {
  set sign [expr {$kind eq "hold" ? 1 : -1}]
  return [expr {min([dict get $slacks out $kind $corner] + $sign * $move,
                    [dict get $slacks in $kind $corner] - $sign * $move)}]
}

# The first driver above a net that is not a buffer: the root of its part of
# the clock tree, such as the core-clock mux or a clock gate
proc tree_root {net} {
  for {set steps 0} {$steps < 100} {incr steps} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc port_leaf_moves {spef} {
  global fix_port_clock fix_port_aim fix_port_reach fix_port_margin fix_setup_margin fix_dir block dbu
  set ports [mean_budget_ports $fix_port_clock $fix_dir/budgets.sdc]
  set behind [cells_behind_ports $ports]
  lassign [::clock_arrival::measure $fix_port_clock] name pins means
  if {![dict size $pins]} {
    error "fix: $fix_port_clock reaches no register"
  }
  # Leaves that hold a port register over the aim
  set far {}
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {![dict exists $behind [[$iterm getInst] getName]]} continue
    foreach corner {SS FF} {
      set offset [expr {([dict get $corners $corner] - [dict get $means $corner]) * 1e12}]
      if {abs($offset) > $fix_port_aim} {
        dict set far [[$iterm getNet] getName] 1
      }
    }
  }
  set lines [list "leaves with port registers of $fix_port_clock over $fix_port_aim ps from the mean: [dict size $far]"]
  set moves {}
  foreach net_name [dict keys $far] {
    set net [$block findNet $net_name]
    set buffer [[$net getFirstOutput] getInst]
    set input [$buffer findITerm A]
    if {$input eq "NULL"} {
      lappend lines "  $net_name: its driver [$buffer getName] has no input A, left"
      continue
    }
    set source [$input getNet]
    set root [tree_root $source]
    set insts {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_sequential [$iterm getInst]]} {
        lappend insts [$iterm getInst]
      }
    }
    set extracted [leaf_offsets $pins $means $net_name]
    set slacks [leaf_path_slacks $insts]
    lappend lines [format "  %s (%d registers, buffer %s, root %s): %+.1f ps at SS, %+.1f ps at FF; out hold %.1f/%.1f, in hold %.1f/%.1f, out setup %.1f/%.1f, in setup %.1f/%.1f ps at SS/FF" \
      $net_name [llength $insts] [$buffer getName] $root [dict get $extracted SS] [dict get $extracted FF] \
      [dict get $slacks out hold SS] [dict get $slacks out hold FF] [dict get $slacks in hold SS] [dict get $slacks in hold FF] \
      [dict get $slacks out setup SS] [dict get $slacks out setup FF] [dict get $slacks in setup SS] [dict get $slacks in setup FF]]
    # Candidate nets: the inputs of clock-tree buffers within reach
    lassign [$buffer getLocation] x y
    set candidates {}
    foreach inst [$block getInsts] {
      set candidate_input [$inst findITerm A]
      if {$candidate_input eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} continue
      set candidate [$candidate_input getNet]
      if {$candidate eq "NULL" || $candidate eq $source || $candidate eq $net || [$candidate getSigType] ne "CLOCK"} continue
      lassign [$inst getLocation] cx cy
      set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
      # Only nets of the same ungated part of the tree, behind no clock gate
      if {$distance <= $fix_port_reach && [tree_root $candidate] eq $root && $root ne "" &&
          (![dict exists $candidates [$candidate getName]] || $distance < [dict get $candidates [$candidate getName]])} {
        dict set candidates [$candidate getName] $distance
      }
    }
    estimate_parasitics -placement
    lassign [::clock_arrival::measure $fix_port_clock] name estimated_pins estimated_means
    set estimated [leaf_offsets $estimated_pins $estimated_means $net_name]
    set best ""
    dict for {candidate distance} $candidates {
      $input disconnect
      $input connect [$block findNet $candidate]
      estimate_parasitics -placement
      lassign [::clock_arrival::measure $fix_port_clock] name trial_pins trial_means
      set trial [leaf_offsets $trial_pins $trial_means $net_name]
      $input disconnect
      $input connect $source
      if {![dict exists $trial SS] || ![dict exists $trial FF]} {
        lappend lines "    $candidate [format %.1f $distance] um: the leaf's registers lose $fix_port_clock, no"
        continue
      }
      set worst_offset 0.0
      set worst_slack Inf
      set row {}
      foreach corner {SS FF} {
        set move [expr {[dict get $trial $corner] - [dict get $estimated $corner]}]
        dict set row $corner $move
        set worst_offset [expr {max($worst_offset, abs([dict get $extracted $corner] + $move))}]
        foreach kind {setup hold} {
          set margin [expr {$kind eq "hold" ? $fix_port_margin : $fix_setup_margin}]
          set worst_slack [expr {min($worst_slack, [moved_slack $slacks $kind $corner $move] - $margin)}]
        }
      }
      set verdict [expr {$worst_offset <= $fix_port_aim && $worst_slack >= 0 ? "fits" : "no"}]
      lappend lines [format "    %s %.1f um: moves %+.1f ps at SS, %+.1f ps at FF, worst offset %.1f ps, slack beyond margin %.1f ps: %s" \
        $candidate $distance [dict get $row SS] [dict get $row FF] $worst_offset $worst_slack $verdict]
      if {$verdict eq "fits" && ($best eq "" || $worst_offset < [lindex $best 1] - 0.5 ||
          (abs($worst_offset - [lindex $best 1]) <= 0.5 && $distance < [lindex $best 2]))} {
        set best [list $candidate $worst_offset $distance]
      }
    }
    if {$best eq ""} {
      lappend lines "  $net_name: no candidate fits, left"
      continue
    }
    lappend moves $input [lindex $best 0]
    lappend lines [format "  %s: buffer %s takes its clock from %s (%.1f um), predicted worst offset %.1f ps" \
      $net_name [$buffer getName] [lindex $best 0] [lindex $best 2] [lindex $best 1]]
  }
  # Make the moves, then remove the buffers left without a load
  foreach {input candidate} $moves {
    set source [$input getNet]
    $input disconnect
    $input connect [$block findNet $candidate]
    while {$source ne "NULL" && [llength [$source getITerms]] == 1 && ![llength [$source getBTerms]]} {
      set driver [$source getFirstOutput]
      if {$driver eq "NULL" || $driver eq ""} break
      set inst [$driver getInst]
      set upstream [[$inst findITerm A] getNet]
      lappend lines "  removed [$inst getName] ([[$inst getMaster] getName]), which drove nothing"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $source
      set source $upstream
    }
  }
  estimate_parasitics -placement
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
  return $lines
}
lappend lines {*}[port_leaf_moves $fix_dir/before.spef]

# Split long two-pin nets over the slew bound with a repeater at their
# middle. These are the partitions' scan feeds along the port band, which
# the ECO keeps out of its slew repair: a repair buffer lands at the
# driver's channel gap and leaves the slew as it was, while the band under
# the partition has free sites halfway. The band is a fence, so the
# repeater joins its group and is placed inside it.
set band [$block findGroup port_band]
set band_box {}
if {$band ne "NULL" && [$band getRegion] ne "NULL"} {
  set box [lindex [[$band getRegion] getBoundaries] 0]
  set band_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set bound [expr {$fix_slew_limit * (1 - $fix_slew_margin / 100.0)}]
set over [slew_pins $bound]
lappend lines "slew over [format %.0f $bound] ps at SS before: [expr {[llength $over] / 2}] pins"
foreach {pin slew} $over {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    lappend lines "  $pin [format %.1f $slew] ps: not a cell pin, left"
    continue
  }
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
    lappend lines "  $pin [format %.1f $slew] ps: net [$net getName] is no two-pin net, left"
    continue
  }
  lassign [[$driver getInst] getLocation] x0 y0
  lassign [[$iterm getInst] getLocation] x1 y1
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  if {$length < $fix_repeater_length} {
    lappend lines "  $pin [format %.1f $slew] ps: net [$net getName] is [format %.0f $length] um long, left"
    continue
  }
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set in_band 0
  if {[llength $band_box]} {
    lassign $band_box band_x0 band_y0 band_x1 band_y1
    set near [expr {$band_y1 + 10 * $row_height}]
    if {$x >= $band_x0 && $x <= $band_x1 && min($y0, $y1) <= $near} {
      set y [expr {min(max($y, $band_y0), $band_y1 - $row_height)}]
      set in_band 1
    }
  }
  set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $fix_repeater_cell \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name fix_repeater -net_name fix_repeater_net]
  if {$in_band} {
    $band addInst [sta::sta_to_db_inst $buffer]
  }
  lappend lines [format "  %s %.1f ps: net %s, %.0f um, repeater %s at (%.1f, %.1f)%s" \
    $pin $slew [$net getName] $length [get_full_name $buffer] [expr {$x / $dbu}] [expr {$y / $dbu}] \
    [expr {$in_band ? " in the port band" : ""}]]
}
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $fix_dir/before.spef
}
lappend lines "slew over [format %.0f $bound] ps at SS after, new nets estimated on $bottom_routing_layer: [expr {[llength [slew_pins $bound]] / 2}] pins"

# Setup at SS by sizing and buffering on the extracted wires
lappend lines [format "setup at SS in high_rate before repair: %.1f ps" [worst max SS]]
repair_timing -setup -setup_margin $fix_setup_margin -skip_pin_swap -skip_gate_cloning
lappend lines [format "setup at SS in high_rate after repair: %.1f ps, hold at FF %.1f ps" [worst max SS] [worst min FF]]

# Cells that the fix added or resized
set edited {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend edited $inst
    lappend lines "  $name [[$inst getMaster] getName], new"
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend edited $inst
    lappend lines "  $name [[$inst getMaster] getName], from [dict get $masters $name]"
  }
}
global_connect
puts "fix: [llength $edited] cells added or resized"

# Legalize the new and resized cells, with every other cell locked
set moving [dict create]
foreach inst $edited {
  dict set moving [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {110 60}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
  error "fix: check_placement failed: $message"
}
foreach inst $edited {
  if {[string match fix_repeater* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend lines [format "  %s placed at (%.1f, %.1f)" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
top_check_supply

# Drop the wires of the nets that the edited cells join, and of the nets
# whose pins changed, such as the input net of a buffer that repair removed
set dropped 0
set drop_nets {}
foreach inst $edited {
  foreach iterm [$inst getITerms] {
    lappend drop_nets [$iterm getNet]
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pin_counts $name] || [dict get $pin_counts $name] != [llength [$net getITerms]]} {
    lappend drop_nets $net
  }
}
foreach net $drop_nets {
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
global_route -end_incremental
write_db $fix_dir/edited.odb
lappend lines "routing: wires of $dropped nets dropped"

# Route in the ECO's routing session
run_session route $eco_script [list TOP_ECO_ROUTE=$fix_dir/edited.odb TOP_ECO_ROUTED=$fix_dir/routed.odb]
file delete $fix_dir/edited.odb

# Time the result and stop on hold misses, or on setup made worse
set after [time_modes after $fix_dir/routed.odb]
file delete $fix_dir/before.spef $fix_dir/after.spef
set failures {}
set file [open $top_dir/reports/5_fix.rpt w]
puts $file "fix round on 5_eco.odb: worst slack in ps, before and after"
foreach mode $fix_modes {
  foreach {kind corner} {setup SS setup FF hold SS hold FF} {
    set old [dict get $before $mode $kind $corner]
    set new [dict get $after $mode $kind $corner]
    puts $file [format "  %-10s %-5s %s  %8.1f  %8.1f" $mode $kind $corner $old $new]
    if {$new < 0 && $new < $old - 1.0} {
      lappend failures [format "%s %.1f ps at %s in %s" $kind $new $corner $mode]
    }
  }
  puts $file [format "  %-10s pins over the slew limit  %d  %d" $mode [dict get $before $mode slew] \
    [dict get $after $mode slew]]
}
puts $file ""
puts $file [join $lines \n]
close $file
if {[llength $failures]} {
  error "fix: the fix round leaves [join $failures {, }], see $top_dir/reports/5_fix.rpt"
}
file rename -force $fix_dir/routed.odb $top_dir/5_fix.odb
puts "fix: wrote $top_dir/5_fix.odb"
