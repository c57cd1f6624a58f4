# Clock leaves moved to the nearest branch end after the tree builder
#
# The tree builder does not always hang a leaf on its nearest branch end.
# On build r26 it hung the two leaves of the register port's input
# registers, at the die's west edge, on branch ends 464 and 654 um away in
# the east, and four more leaves about 235 um from their end where another
# stood 125 um away. Such a branch is mostly wire, whose delay is the same at
# SS and FF, while the balancing stage levels the leaves at SS with buffers,
# whose delay shrinks at FF: the two west leaves were level with the mean at
# SS and 27 to 56 ps late at FF on r26.
#
# Each leaf of the tree whose branch end lies more than reach_um further
# away than the nearest branch end moves to that one. Branch ends are the
# cells that drive the leaves' inputs. Run it before repair_clock_nets, which
# buffers the long wires that remain.

proc rehome_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc rehome_distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc top_rehome_clock_leaves {net_suffix reach_um report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$reach_um * $dbu}]

  # Leaves of the tree and the branch ends that drive them
  set leaves {}
  set ends {}
  foreach inst [$block getInsts] {
    if {![string match "clkbuf_leaf_*_$net_suffix" [$inst getName]]} continue
    set in_net [[$inst findITerm A] getNet]
    set driver NULL
    foreach iterm [$in_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "top: clock leaf [$inst getName] has no driver"
    }
    lappend leaves [list $inst $driver]
    dict set ends [$driver getName] $driver
  }
  if {[llength $leaves] == 0 || [dict size $ends] < 2} {
    error "top: [llength $leaves] clock leaves on [dict size $ends] branch ends of $net_suffix, nothing to compare"
  }

  set file [open $report w]
  puts $file "clock leaves of $net_suffix moved to a nearer branch end (more than $reach_um um nearer)"
  puts $file [format "%-44s %-36s %8s %-36s %8s" leaf "old end" um "new end" um]
  set moved 0
  foreach leaf $leaves {
    lassign $leaf inst driver
    set here [rehome_centre $inst]
    set old [rehome_distance $here [rehome_centre $driver]]
    set best $driver
    set best_distance $old
    dict for {name end} $ends {
      set d [rehome_distance $here [rehome_centre $end]]
      if {$d < $best_distance} {
        set best $end
        set best_distance $d
      }
    }
    if {$old - $best_distance <= $reach} continue
    set input [$inst findITerm A]
    $input disconnect
    $input connect [[$best findITerm Y] getNet]
    incr moved
    puts $file [format "%-44s %-36s %8.1f %-36s %8.1f" [$inst getName] [$driver getName] [expr {$old / $dbu}] \
      [$best getName] [expr {$best_distance / $dbu}]]
  }
  puts $file "moved $moved of [llength $leaves] leaves"
  close $file
  puts "top: $moved of [llength $leaves] $net_suffix clock leaves moved to a nearer branch end"
  return $moved
}
