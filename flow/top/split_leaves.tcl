# Clock leaf splitting after the tree builder
#
# The same steps stand inline in the partition's tree stage.

# Split each clock leaf whose sinks spread wider than span_um along either
# side. The sinks are grouped along the longer side, the group nearest the
# leaf buffer stays on it, and every other group hangs on a copy of the leaf
# buffer on the same input net, placed at the group's centre.
proc top_split_clock_leaves {span_um} {
  set block [ord::get_db_block]
  set span [expr {round($span_um * [$block getDbUnitsPerMicron])}]
  set split 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set out_net [[$inst findITerm Y] getNet]
    set in_net [[$inst findITerm A] getNet]
    set sinks {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $sinks] < 2} continue
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= $span} continue

    # Group the sinks along the longer side
    set axis [expr {$width >= $height ? 1 : 2}]
    set groups {}
    set group {}
    set start ""
    foreach sink [lsort -integer -index $axis $sinks] {
      set position [lindex $sink $axis]
      if {$start ne "" && $position - $start > $span} {
        lappend groups $group
        set group {}
        set start ""
      }
      if {$start eq ""} {
        set start $position
      }
      lappend group $sink
    }
    lappend groups $group

    # Keep the group nearest the leaf buffer on it
    set box [$inst getBBox]
    set leaf_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set leaf_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set centres {}
    set nearest 0
    set best Inf
    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest [llength $centres]
      }
      lappend centres [list $x $y]
    }

    # Hang every other group on a copy of the leaf buffer
    for {set index 0} {$index < [llength $groups]} {incr index} {
      if {$index == $nearest} continue
      set name [$inst getName]_split_$index
      set copy [odb::dbInst_create $block [$inst getMaster] $name]
      set net [odb::dbNet_create $block [$out_net getName]_split_$index]
      $net setSigType CLOCK
      [$copy findITerm A] connect $in_net
      [$copy findITerm Y] connect $net
      foreach sink [lindex $groups $index] {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      lassign [lindex $centres $index] x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr split
    }
  }
  puts "top: $split leaf buffers added to split wide clock leaves"
}
