# Rate-mux trim load changes

# Put the chosen masters on the trim positions: swap a load cell, remove it
# for none, or add one on the site that the search timed. Returns the
# changed cells and the nets whose wires must be routed again.
proc apply_trim_loads {choice_file} {
  source $choice_file
  set block [ord::get_db_block]
  set changed {}
  set nets {}
  foreach {stage master} $trim_choice {
    set stage_inst [$block findInst u_clkroot/$stage/u_nand]
    if {$stage_inst eq "NULL"} {
      utl::error FLW 810 "no rate-mux stage u_clkroot/$stage"
    }
    set net [[$stage_inst findITerm Y] getNet]
    set name u_clkroot/${stage}_trim_load
    set inst [$block findInst $name]
    if {$inst eq "NULL" ? $master eq "none" : [[$inst getMaster] getName] eq $master} {
      continue
    }
    if {$master ne "none" && [[ord::get_db] findMaster $master] eq "NULL"} {
      utl::error FLW 811 "trim master $master is not in the kit"
    }
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 0
    }
    if {$master eq "none"} {
      odb::dbInst_destroy $inst
      puts "trim: $name removed from [$net getName]"
    } elseif {$inst eq "NULL"} {
      if {![dict exists $trim_sites $stage]} {
        utl::error FLW 812 "$choice_file gives no site for the new $name"
      }
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      [$inst findITerm A] connect $net
      [$stage_inst getGroup] addInst $inst
      $inst setLocation {*}[dict get $trim_sites $stage]
      $inst setPlacementStatus PLACED
      lappend changed $inst
      puts "trim: $name ($master) added on [$net getName]"
    } else {
      set old [[$inst getMaster] getName]
      $inst swapMaster [[ord::get_db] findMaster $master]
      lappend changed $inst
      puts "trim: $name swapped from $old to $master"
    }
    lappend nets $net
  }
  return [list $changed $nets]
}

# Positions whose chosen master differs from the database's
proc trim_load_changes {choice_file} {
  source $choice_file
  set block [ord::get_db_block]
  set changes {}
  foreach {stage master} $trim_choice {
    set inst [$block findInst u_clkroot/${stage}_trim_load]
    set present [expr {$inst eq "NULL" ? "none" : [[$inst getMaster] getName]}]
    if {$present ne $master} {
      lappend changes $stage $master
    }
  }
  return $changes
}

# Connect the supplies of the changed cells, then keep every trim load from
# repair, because global_connect skips cells marked dont_touch
proc keep_trim_loads {} {
  global_connect
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_clkroot/*_trim_load [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# Drop the wires of the changed nets
proc drop_trim_wires {nets} {
  set dropped 0
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
  return $dropped
}

# Edit session on a routed database without fill, for use outside the ECO
# stage: TRIM_APPLY_DB in, TRIM_CHOICE, TRIM_APPLY_OUT for the edited
# database that the ECO stage's routing session routes
if {[info exists ::env(TRIM_APPLY_DB)]} {
  if {![info exists ::env(CHANNEL_DIR)]} {
    set ::env(CHANNEL_DIR) [file dirname $::env(TRIM_APPLY_OUT)]
  }
  source flow/channel/setup.tcl
  read_kit SS
  read_db $::env(TRIM_APPLY_DB)
  set block [ord::get_db_block]
  set_routing_layers -signal $bottom_routing_layer-$top_routing_layer \
    -clock $bottom_clock_layer-$top_routing_layer
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental

  lassign [apply_trim_loads $::env(TRIM_CHOICE)] changed nets
  keep_trim_loads

  # Legalize the changed cells, with every other cell locked
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {[catch {check_placement -verbose} message]} {
    utl::error FLW 813 "check_placement failed after the trim change: $message"
  }
  foreach inst $changed {
    puts "trim: [$inst getName] at [lmap value [$inst getLocation] {expr {$value / double([$block getDbUnitsPerMicron])}}] um"
  }

  puts "trim: wires of [drop_trim_wires $nets] nets dropped"
  global_route -end_incremental
  write_db $::env(TRIM_APPLY_OUT)
  puts "trim: wrote $::env(TRIM_APPLY_OUT)"
}
