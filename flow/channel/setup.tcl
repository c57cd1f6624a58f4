# Channel stage setup

source [file join [file dirname [info script]] settings.tcl]
set build_dir $::env(CHANNEL_DIR)
set sdc_dir constraints/dqrx_channel
if {[info exists ::env(CHANNEL_SDC_DIR)]} {
  set sdc_dir $::env(CHANNEL_SDC_DIR)
}

# Kit views
proc read_kit {corner} {
  global platform_dir vt_flavours vt_names
  source $platform_dir/liberty_suppressions.tcl
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach vt $vt_names {
    foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
        OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $family $vt $corner]
    }
  }
}

# Constraints, with every SDC warning taken as an error
proc read_mode_sdc {mode} {
  global sdc_dir
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc_dir/$mode.sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 701 "reading $mode.sdc failed: $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
  if {[llength $warnings]} {
    utl::error FLW 702 "$mode.sdc gave [llength $warnings] warning(s), first: [lindex $warnings 0]"
  }
  puts "channel: read $mode.sdc"
}

# Timing setup check: stop on unconstrained endpoints, loops or unclocked registers
proc check_timing_setup {report} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -loops -generated_clocks -no_clock
  set log [utl::teeStringEnd]
  set file [open $report w]
  puts $file $log
  close $file
  if {[regexp -line {^Warning: .*} $log first]} {
    utl::error FLW 703 "check_setup is not clean ($first), see $report"
  }
  puts "channel: check_setup clean"
}

# Parasitic estimates
proc set_wire_estimates {} {
  global platform_dir clock_wire_layer
  source $platform_dir/setRC.tcl
  # Estimate clock wires on M5 (19 ohm/um), not the platform's 51 ohm/um average.
  set_wire_rc -clock -layer $clock_wire_layer
}

# Timing summary per clock
proc report_clock_slack {file} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack \
      -to [get_clocks $name]]
    if {[llength $path] == 0} {
      puts $file [format "%-10s setup WNS  n/a" $name]
      continue
    }
    set slack [get_property [lindex $path 0] slack]
    set tns 0.0
    foreach end [find_timing_paths -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -to [get_clocks $name] -slack_max 0] {
      set tns [expr {$tns + [get_property $end slack]}]
    }
    puts $file [format "%-10s setup WNS %8.1f ps  TNS %10.1f ps" $name $slack $tns]
  }
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  puts "channel: wrote $build_dir/$name.odb"
}

# Kit views at the slow and fast corners, for repair after the tree
proc read_kit_corners {} {
  global platform_dir vt_flavours vt_names
  source $platform_dir/liberty_suppressions.tcl
  define_corners slow fast
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach {corner lib_corner} {slow SS fast FF} {
    foreach vt $vt_names {
      foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
          OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_[format $family $vt $lib_corner]
      }
    }
  }
}

# Legalize, stopping on any cell off its row or site or overlapping another
proc legalize {} {
  detailed_placement
  optimize_mirroring
  if {[catch {check_placement -verbose} message]} {
    utl::error FLW 750 "check_placement failed: $message"
  }
  estimate_parasitics -placement
}

# Setup and hold summary per clock at each corner
proc report_corner_slack {file} {
  foreach name {slow fast} {
    foreach clock [all_clocks] {
      foreach {kind delay} {setup max hold min} {
        set path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack \
          -to [get_clocks [get_name $clock]] -corner $name]
        if {[llength $path] == 0} {
          continue
        }
        puts $file [format "%-5s %-10s %-5s WNS %8.1f ps" $name [get_name $clock] $kind \
          [get_property [lindex $path 0] slack]]
      }
    }
  }
}

# Boxes of the clock-root fences in um: the word-clock root at the south
# centre and the core-clock mux at the north centre, beside their pins
proc root_fence_boxes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
  set width 4.32
  set height [expr {6 * 0.270}]
  set bottom [expr {[$core yMin] / double($dbu)}]
  set top [expr {[$core yMax] / double($dbu)}]
  return [dict create \
    clock_root [list [expr {$centre - $width / 2}] $bottom [expr {$centre + $width / 2}] [expr {$bottom + $height}]] \
    core_root [list [expr {$centre - $width / 2}] [expr {$top - $height}] [expr {$centre + $width / 2}] $top]]
}

proc root_fence_of {name} {
  global core_root_cells
  return [expr {[regexp $core_root_cells $name] ? "core_root" : "clock_root"}]
}

# Fence the clock roots where the floorplan placed their cells
proc create_root_fences {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  dict for {name box} [root_fence_boxes] {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
    odb::dbGroup_create $region $name
  }
  foreach inst [$block getInsts] {
    if {[string match u_clkroot/* [$inst getName]]} {
      [$block findGroup [root_fence_of [$inst getName]]] addInst $inst
      $inst setPlacementStatus PLACED
    }
  }
}

# Move repair buffers of the clock roots into their fences, because new
# cells join no group and would otherwise stay where the placer put them.
proc fence_root_buffers {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_clkroot/* $name] || [$inst getGroup] ne "NULL"} {
      continue
    }
    set fence [root_fence_of $name]
    set box [lindex [[$block findRegion $fence] getBoundaries] 0]
    [$block findGroup $fence] addInst $inst
    $inst setLocation [$box xMin] [$box yMin]
    puts "channel: $name moved into the $fence fence"
  }
}
