# Stage checks

# Read one mode's constraints. Any object query in them that finds nothing
# stops the stage.
proc top_read_sdc {mode} {
  set file [file join $::env(TOP_SDC_DIR) $mode.sdc]
  if {![file exists $file]} { error "top: no constraints for mode $mode ($file)" }

  rename ::sta::sta_warn ::sta::top_warn
  proc ::sta::sta_warn {id msg} {
    if {[string match "*not found*" $msg]} {
      error "top: a constraint matches nothing: $msg (STA-$id)"
    }
    ::sta::top_warn $id $msg
  }

  set failed [catch { read_sdc $file } message options]

  rename ::sta::sta_warn {}
  rename ::sta::top_warn ::sta::sta_warn
  if {$failed} { return -options $options $message }
  puts "top: read $file"
}

# Stop on any endpoint, register or loop that the constraints leave untimed.
proc top_check_constrained {mode} {
  global top_dir
  set report [file join $top_dir reports check_setup_$mode.txt]
  check_setup -verbose -unconstrained_endpoints -no_clock -loops > $report
  set channel [open $report]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} {
    puts $text
    error "top: $mode leaves endpoints unconstrained (see $report)"
  }
  puts "top: $mode has no unconstrained endpoint, unclocked register or loop"
}

# Stop on a set_max_delay or set_multicycle_path that times no path. The
# exceptions are taken from the constraints as the timer holds them. A false
# path is not checked here, because it leaves no path to find.
proc ::top_record {args} { return $args }
proc top_check_exceptions {mode} {
  global top_dir
  set file [file join $top_dir reports constraints_$mode.sdc]
  write_sdc -no_timestamp $file
  set channel [open $file]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set count 0
  foreach line [split $text "\n"] {
    if {![regexp {^(set_max_delay|set_multicycle_path)\s+(.*)$} $line -> command rest]} continue
    set arguments [uplevel #0 "::top_record $rest"]
    set points {}
    foreach key {-from -to -through} {
      set index [lsearch -exact $arguments $key]
      if {$index >= 0} { lappend points $key [lindex $arguments [expr {$index + 1}]] }
    }
    if {![llength [find_timing_paths {*}$points -path_delay max -group_path_count 1]]} {
      error "top: $mode: this exception times no path: $line"
    }
    incr count
  }
  puts "top: $mode: each of $count bounds and multicycles times a path"
}

# Stop on a macro that is unplaced, outside the core, overlapping another,
# in an orientation that its LEF does not allow, or with a signal pin off its
# layer's routing tracks.
proc top_check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set tracks {}
  foreach grid [$block getTrackGrids] {
    dict set tracks [[$grid getTechLayer] getName] x [$grid getGridX]
    dict set tracks [[$grid getTechLayer] getName] y [$grid getGridY]
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  if {![llength $macros]} { error "top: the design has no macro" }
  set problems {}
  foreach inst $macros {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    set orient [$inst getOrient]
    set allowed {R0}
    if {[$master getSymmetryX]} { lappend allowed MX }
    if {[$master getSymmetryY]} { lappend allowed MY }
    if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend allowed R180 }
    if {[$master getSymmetryR90]} { lappend allowed R90 MXR90 MYR90 R270 }
    if {$orient ni $allowed} { lappend problems "$name is in $orient, which [$master getName] does not allow" }
    foreach other $macros {
      if {[string compare [$other getName] $name] <= 0} continue
      set shape [$other getBBox]
      if {[$box xMin] < [$shape xMax] && [$shape xMin] < [$box xMax] &&
          [$box yMin] < [$shape yMax] && [$shape yMin] < [$box yMax]} {
        lappend problems "$name overlaps [$other getName]"
      }
    }
    set off 0
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
      set rect [$iterm getBBox]
      if {[$layer getDirection] eq "VERTICAL"} {
        set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
        set grid [dict get $tracks [$layer getName] x]
      } else {
        set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
        set grid [dict get $tracks [$layer getName] y]
      }
      if {[lsearch -exact -integer -sorted $grid $centre] < 0} { incr off }
    }
    if {$off} { lappend problems "$name has $off signal pin shapes off the routing tracks" }
  }
  if {[llength $problems]} {
    puts [join $problems "\n"]
    error "top: [llength $problems] illegal macro placements"
  }
  puts "top: [llength $macros] macros placed legally, every signal pin on track"
}

# Stop on an instance whose supply pins are not on VDD and VSS, or on a grid
# that leaves an instance or a strap unconnected.
proc top_check_supply {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        if {$open < 10} { puts "top: [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted" }
        incr open
      }
    }
  }
  if {$open} { error "top: $open supply pins are unconnected" }
  foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net } message]} {
      error "top: the $net grid is not connected: $message"
    }
  }
  puts "top: every supply pin is on VDD or VSS and both grids are connected"
}
