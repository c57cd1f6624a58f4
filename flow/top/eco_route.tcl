# Routing of an edited, routed top database: shared by the ECO stage
# (flow/top/eco.tcl) and the fix round (flow/top/eco_fix.tcl)

# On r27 the ECO route stopped three times on pins of scan-enable nets that
# it did not touch
set eco_route_retries 8
# Reach around a violation left by a detailed route, in um, out of which
# the cells with pins on its nets move, and the rounds of such moves after
# a route of the edits
set eco_violation_margin 0.7
set eco_violation_rounds 2
# Iterations of a detailed route of the edits: on r27 a route of 201
# dropped nets held 2 M2 shorts from its 29th iteration to its 43rd
set eco_route_end_iter 28

# The detailed router's violation report repeats three lines per
# violation: its type, its sources and its box. Each violation gives a list
# of its layer, its box in microns and the nets that it names. Any other
# line stops the stage.
proc read_violations {file} {
  if {![file exists $file]} {
    error "eco: $file is missing"
  }
  set violations {}
  set field 0
  foreach line [split [read [set handle [open $file]]] \n] {
    if {[string trim $line] eq ""} continue
    switch $field {
      0 { set ok [regexp {^\s*violation type: } $line] }
      1 {
        set ok [regexp {^\s*srcs:(.*)$} $line -> sources]
        set nets {}
        if {$ok} {
          foreach source [regexp -all -inline {\S+} $sources] {
            if {[string match net:* $source]} {
              lappend nets [string range $source 4 end]
            }
          }
        }
      }
      2 {
        set number {(-?[0-9.]+)}
        set ok [regexp "^\\s*bbox = \\( *$number, *$number *\\) - \\( *$number, *$number *\\) on Layer (\\S+)\\s*\$" \
          $line -> x0 y0 x1 y1 layer]
        if {$ok} {
          lappend violations [list $layer [list $x0 $y0 $x1 $y1] $nets]
        }
      }
    }
    if {!$ok} {
      close $handle
      error "eco: unexpected line in $file: $line"
    }
    set field [expr {($field + 1) % 3}]
  }
  close $handle
  if {$field} {
    error "eco: $file ends inside a violation"
  }
  return $violations
}

# Clear the ground of violations that a detailed route left. Each standard
# cell with a pin on a net that the violation names, within the reach of
# the violation, moves out of that reach: a placement blockage covers the
# reach in the cell's row while the cell alone is legalized. The wires of
# the named nets and of every net of a moved cell are dropped. Rerouting
# the named nets alone put them back in place: on r27 the one violation
# left, an M3 wire of u_rr3.u_bank0.rdata[57] 3 nm from a VSS via stack,
# came back in the ECO's route and held through 28 iterations. The only M3
# track between that VSS stack and the VDD stack beside it lay over the
# net's pin, _24955_/A2. Call between global_route -start_incremental and
# -end_incremental. Returns the moved cells' names and the number of nets
# whose wires were dropped.
proc clear_violations {block violations reach_um} {
  set units [$block getDbUnitsPerMicron]
  set reach [expr {round($reach_um * $units)}]
  set moving [dict create]
  set nets {}
  set blockages {}
  foreach violation $violations {
    lassign $violation layer box names
    lassign [lmap value $box {expr {round($value * $units)}}] x0 y0 x1 y1
    set x0 [expr {$x0 - $reach}]
    set x1 [expr {$x1 + $reach}]
    set y0 [expr {$y0 - $reach}]
    set y1 [expr {$y1 + $reach}]
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: violation net $name is not in the block"
      }
      if {[$net getSigType] ni {SIGNAL CLOCK}} continue
      lappend nets $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] <= $x1 && [$pin xMax] >= $x0 && [$pin yMin] <= $y1 && [$pin yMax] >= $y0} {
          dict set moving [$inst getName] $inst
          set cell [$inst getBBox]
          lappend blockages [odb::dbBlockage_create $block $x0 [$cell yMin] $x1 [$cell yMax]]
        }
      }
    }
  }

  # Legalize the moving cells with every other cell locked
  if {[dict size $moving]} {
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
    foreach blockage $blockages {
      odb::dbBlockage_destroy $blockage
    }
    if {[catch {check_placement -verbose} message]} {
      error "eco: check_placement failed after moving cells off violations: $message"
    }
    dict for {name inst} $moving {
      lassign [$inst getLocation] x y
      puts [format "eco: %s moved off a violation to (%.3f, %.3f)" $name [expr {$x / double($units)}] \
        [expr {$y / double($units)}]]
      foreach iterm [$inst getITerms] {
        lappend nets [$iterm getNet]
      }
    }
  }

  set dropped 0
  foreach net $nets {
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
  return [list [dict keys $moving] $dropped]
}

# Route an edited database in routing sessions of eco.tcl, each started
# from the edits of this session. A session that stops with DRT-1231 on a
# pin of a net that the edits did not touch gets that net's wires dropped
# and runs again, up to retries times. A session that ends with routing
# violations gets their ground cleared and runs again, up to rounds times.
# Call after global_route -end_incremental. Returns the routing session's
# log and the counts of nets dropped and cells moved here.
proc route_edits {block dir drc retries rounds reach} {
  global eco_script bottom_routing_layer top_routing_layer bottom_clock_layer layer_adjustments
  set routed $dir/routed.odb
  set dropped 0
  set moved {}
  set restarts 0
  set round 0
  for {set attempt 0} {1} {incr attempt} {
    write_db $dir/edited.odb
    set log $dir/route_$attempt.log
    puts "eco: route_$attempt session started"
    set failed [catch {exec env TOP_ECO_ROUTE=$dir/edited.odb TOP_ECO_ROUTED=$routed TOP_ECO_DRC=$drc \
      openroad -no_init -no_splash -threads [ord::thread_count] -exit $eco_script >& $log}]
    puts "eco: route_$attempt session [expr {$failed ? "failed, see $log" : "done"}]"
    if {!$failed} break
    set text [read [set handle [open $log]]]
    close $handle
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
      if {[incr restarts] > $retries} {
        error "eco: routing stopped on DRT-1231 $restarts times, see $log"
      }
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
        error "eco: $pin has no access point and no wires to drop"
      }
      odb::dbWire_destroy [[$iterm getNet] getWire]
      incr dropped
      puts "eco: $pin has no access point, wires of [[$iterm getNet] getName] dropped"
    } elseif {[regexp {eco: routing violations ([1-9]\d*)} $text -> count]} {
      if {[incr round] > $rounds} {
        error "eco: $count routing violations after $rounds rounds of clearing, see $drc"
      }
      set violations [read_violations $drc]
      set_routing_layers -signal $bottom_routing_layer-$top_routing_layer \
        -clock $bottom_clock_layer-$top_routing_layer
      foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
      }
      global_route -start_incremental
      lassign [clear_violations $block $violations $reach] names count_dropped
      global_route -end_incremental
      lappend moved {*}$names
      incr dropped $count_dropped
      puts "eco: round $round, [llength $violations] violations: [llength $names] cells moved, wires of $count_dropped nets dropped"
    } else {
      error "eco: routing failed, see $log"
    }
  }
  file delete $dir/edited.odb
  set text [read [set handle [open $log]]]
  close $handle
  return [list $text $dropped $moved]
}
