# Top timing with the PHY views attached

proc give_up {message} {
  puts "PHY TIMING FAIL: $message"
  exit 1
}

proc setting {variable default} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return $::env($variable)
  }
  return $default
}

set started [clock seconds]
proc progress {message} {
  puts [format "phy timing: %s (%d s)" $message [expr {[clock seconds] - $::started}]]
}

set mode [setting PHY_MODE high_rate]
set corner [setting PHY_CORNER SS]
if {$mode ni {high_rate low_rate}} { give_up "PHY_MODE is '$mode', expected high_rate or low_rate" }
if {$corner ni {SS TT FF}} { give_up "PHY_CORNER is '$corner', expected SS, TT or FF" }
set top_dir [setting PHY_TOP_DIR build/dqrx_top]
set channel_dir [setting PHY_CHANNEL_DIR build/dqrx_channel]
set views [setting PHY_VIEWS phy]
set out_dir [setting PHY_OUT build/phy_timing/${mode}_$corner]
set budget 350.0
set channels {0 1 2 3}

# Find the top's south-edge ports and partition origins in its DEF
proc read_top_def {path} {
  set file [open $path]
  set partitions [dict create]
  set ports [dict create]
  set current ""
  set in_pins 0
  while {[gets $file line] >= 0} {
    if {[string match "UNITS DISTANCE MICRONS*" $line]} {
      set dbu [lindex $line 3]
    } elseif {[regexp {^\s+- u_ch([0-3]) dqrx_channel \+ \S+ \( (-?\d+) (-?\d+) \)} $line -> n x y]} {
      dict set partitions $n [list $x $y]
    } elseif {[string match "PINS *" $line]} {
      set in_pins 1
    } elseif {[string match "END PINS*" $line]} {
      break
    } elseif {$in_pins} {
      if {[regexp {^\s+- (\S+) } $line -> name]} {
        set current [expr {[regexp {^(phy_|wclk_|rst_wclk_n)} $name] ? $name : ""}]
      } elseif {$current ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
        dict set ports $current layer $layer
        dict set ports $current shape [list $x0 $y0 $x1 $y1]
      } elseif {$current ne "" && [regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
        dict set ports $current at [list $x $y]
        dict set ports $current orient $orient
      }
    }
  }
  close $file
  return [list $dbu $partitions $ports]
}

# Abutment: run under openroad, so that its LEF reader reads the view
if {[info commands ord::get_db] ne ""} {
  set kit $::env(FLOW_HOME)/platforms/asap7
  foreach file [list $kit/lef/asap7_tech_1x_201209.lef $views/dqrx_phy.lef $top_dir/6_final.def] {
    if {![file readable $file]} { give_up "cannot read $file" }
  }
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  read_lef $views/dqrx_phy.lef
  set master [[ord::get_db] findMaster dqrx_phy]
  if {$master eq "NULL"} { give_up "$views/dqrx_phy.lef holds no dqrx_phy" }
  set lef_dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set phy_height [$master getHeight]
  progress "read dqrx_phy from $views/dqrx_phy.lef, [llength [$master getMTerms]] pins"

  lassign [read_top_def $top_dir/6_final.def] def_dbu partitions ports
  if {$def_dbu != $lef_dbu} { give_up "DEF and LEF database units differ ($def_dbu, $lef_dbu)" }
  if {[dict size $partitions] != 4} { give_up "the DEF places [dict size $partitions] partitions" }
  progress "read [dict size $ports] south-edge ports from $top_dir/6_final.def"

  # Place each PHY under its partition, north edge on the top's south edge,
  # and check that every pin meets its port on the same layer
  set faced 0
  set misses {}
  set seen [dict create]
  foreach n $channels {
    set origin_x [lindex [dict get $partitions $n] 0]
    foreach mterm [$master getMTerms] {
      set pin [$mterm getName]
      regexp {^([a-z_]+)(\[\d+\])?$} $pin -> base bit
      set port $base$n$bit
      dict set seen $port 1
      if {![dict exists $ports $port]} {
        lappend misses "$port has no top port"
        continue
      }
      lassign [dict get $ports $port at] port_x port_y
      lassign [dict get $ports $port shape] sx0 sy0 sx1 sy1
      set port_centre [expr {$port_x + ($sx0 + $sx1) / 2.0}]
      set port_bottom [expr {$port_y + $sy0}]
      set hit 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [[$box getTechLayer] getName]
          set left [expr {$origin_x + [$box xMin]}]
          set right [expr {$origin_x + [$box xMax]}]
          set top [expr {[$box yMax] - $phy_height}]
          if {$layer eq [dict get $ports $port layer] && $port_centre >= $left && $port_centre <= $right
              && $top == $port_bottom} {
            set hit 1
          }
        }
      }
      if {$hit} {
        incr faced
      } else {
        lappend misses [format "%s at x %.3f um on %s faces no pin %s of u_phy%d" $port \
          [expr {$port_centre / $lef_dbu}] [dict get $ports $port layer] $pin $n]
      }
    }
  }
  dict for {port shape} $ports {
    if {![dict exists $seen $port]} { lappend misses "port $port has no PHY pin" }
  }
  puts "FIGURE abutment_pins_facing $faced"
  puts "FIGURE abutment_misses [llength $misses]"
  foreach miss [lrange $misses 0 9] { puts "MISS abutment: $miss" }
  if {[llength $misses]} { give_up "[llength $misses] PHY pins do not face their ports" }
  puts "PASS abutment: $faced PHY pins face their top ports"
  exit 0
}

# Timing: run under sta, after the abutment check in openroad
file mkdir $out_dir
set abutment_log $out_dir/abutment.log
if {[catch {exec env PHY_VIEWS=$views PHY_TOP_DIR=$top_dir openroad -no_init -no_splash -threads 1 -exit \
      [info script] > $abutment_log 2>@1} message]} {
  puts [exec tail -12 $abutment_log]
  give_up "the abutment check failed, see $abutment_log"
}
puts [exec grep "^FIGURE\\|^PASS\\|^phy timing" $abutment_log]

# Read the kit, SRAM, partition and PHY views of one corner. The PHY's
# early view carries the start of its output window, so it is read for
# early analysis only.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libraries $kit/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
  }
  lappend libraries $kit/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach sram {fakeram7_64x256 fakeram7_128x64 fakeram_256x64} {
  lappend libraries $kit/$sram.lib
}
lappend libraries $channel_dir/dqrx_channel_$corner.lib
set phy_late $views/dqrx_phy_$corner.lib
set phy_early $views/dqrx_phy_${corner}_early.lib
set arrival_file $channel_dir/dqrx_channel_${corner}_arrival.tcl
foreach file [list {*}$libraries $phy_late $phy_early $arrival_file $top_dir/6_final.v $top_dir/6_final.spef] {
  if {![file readable $file]} { give_up "cannot read $file" }
}
suppress_msg 1212
foreach file $libraries {
  read_liberty $file
}
read_liberty -max $phy_late
read_liberty -min $phy_early
progress "read [llength $libraries] Liberty files, $phy_late (late) and $phy_early (early)"

# Write the wrapper: one PHY per channel on the top's PHY ports
set netlist [open $top_dir/6_final.v]
set declarations {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
    lappend declarations [list $direction [string trim $range] $name]
  } elseif {[regexp {^\s*wire } $line]} {
    break
  }
}
close $netlist
set wrapper_ports {}
set wrapper_lines {}
set top_connections {}
foreach declaration $declarations {
  lassign $declaration direction range name
  lappend top_connections "    .$name\($name\)"
  if {[regexp {^(phy_sample|phy_valid|phy_code|wclk_f|wclk_h|rst_wclk_n)[0-3]$} $name]} {
    lappend wrapper_lines "  wire $range $name;"
  } else {
    lappend wrapper_ports $name
    lappend wrapper_lines "  $direction $range $name;"
  }
}
set wrapper_file $out_dir/dqrx_phy_top.v
set wrapper [open $wrapper_file w]
puts $wrapper "module dqrx_phy_top ([join $wrapper_ports {, }]);"
puts $wrapper [join $wrapper_lines "\n"]
foreach n $channels {
  puts $wrapper "  dqrx_phy u_phy$n (.wclk_f(wclk_f$n), .wclk_h(wclk_h$n), .rst_wclk_n(rst_wclk_n$n),"
  puts $wrapper "    .phy_sample(phy_sample$n), .phy_valid(phy_valid$n), .phy_code(phy_code$n));"
}
puts $wrapper "  dqrx_top u_top (\n[join $top_connections ",\n"]);"
puts $wrapper "endmodule"
close $wrapper
progress "wrote $wrapper_file with [llength $wrapper_ports] ports"

read_verilog $top_dir/6_final.v
read_verilog $wrapper_file
if {![link_design dqrx_phy_top]} { give_up "dqrx_phy_top does not link" }
foreach n $channels {
  if {[get_full_name [get_lib_cells -of_objects [get_cells u_phy$n]]] eq ""} { give_up "u_phy$n has no Liberty cell" }
}
progress "linked dqrx_phy_top"

# Read the top's parasitics under its instance
sta::redirect_string_begin
read_spef -path u_top $top_dir/6_final.spef
set spef_log [sta::redirect_string_end]
set spef_warnings [regexp -all -inline -line {^Warning.*$} $spef_log]
if {[llength $spef_warnings]} {
  puts [join [lrange $spef_warnings 0 4] "\n"]
  give_up "the SPEF gave [llength $spef_warnings] warnings"
}
progress "read $top_dir/6_final.spef"

# Word clocks from the PHYs
set word [expr {$mode eq "low_rate" ? "WCLK_H" : "WCLK_F"}]
set other [expr {$mode eq "low_rate" ? "WCLK_F" : "WCLK_H"}]
foreach n $channels {
  create_clock -name WCLK_F$n -period 916.6 [get_pins u_phy$n/wclk_f]
  create_clock -name WCLK_H$n -period 1833.3 [get_pins u_phy$n/wclk_h]
}
set_clock_uncertainty -setup 25 [get_clocks WCLK_F*]
set_clock_uncertainty -setup 45 [get_clocks WCLK_H*]
set_clock_uncertainty -hold 10 [all_clocks]
set_propagated_clock [all_clocks]

# On-chip variation as the top's constraints set it
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set srams [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams
# Keep the PHY's arcs at their stated values, because they are budgets and
# not delays of kit cells
set phy_cells [get_lib_cells {dqrx_phy_*/dqrx_phy}]
set_timing_derate -early 1.0 -cell_delay $phy_cells
set_timing_derate -late 1.0 -cell_delay $phy_cells

# Functional mode
set_case_analysis 0 [get_ports {test_mode scan_en}]
foreach n $channels {
  # Stop the clock that the partition's rate mux leaves out in this mode.
  set_sense -type clock -stop_propagation -clocks [get_clocks $other$n] [get_pins u_top/u_ch$n/[string tolower $other]]
}
# The PHY launches and captures on the mode's word clock only, as the rate
# mux delivers no other edge to the partition, so the other clock's PHY arcs
# carry no transfer.
set_false_path -from [get_clocks $other*]
set_false_path -to [get_clocks $other*]

# Check the parasitics of the PHY nets
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  give_up "report_parasitic_annotation gave no count"
}
puts "FIGURE unannotated_drivers $unannotated"
puts "FIGURE unannotated_phy_drivers [llength [regexp -all -inline -line {^ u_phy\d/\S+$} $annotation]]"

# Mean arrival at the partition's port registers, from the PHY's clock pin
source $arrival_file
set partition_arrival [dict get $channel_arrival $corner $word]

proc vertex_arrival {pin side clock} {
  set found ""
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp "\\m$clock\\M" [$path tag]]} continue
      set time [sta::time_sta_ui [$path arrival]]
      if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
        set found $time
      }
    }
    $paths finish
  }
  return $found
}

proc worst_path {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $ends]} { return "" }
  return [lindex $ends 0]
}

progress "timing $mode at $corner"
set failed 0
set table {}
foreach n $channels {
  set outputs [get_pins [list u_phy$n/phy_sample* u_phy$n/phy_valid]]
  set codes [get_pins u_phy$n/phy_code*]

  # Slack on both directions
  set figures [dict create]
  foreach {name side selection} [list sample_setup max [list -through $outputs] sample_hold min [list -through $outputs] \
      code_setup max [list -to $codes] code_hold min [list -to $codes]] {
    set path_end [worst_path $side {*}$selection]
    if {$path_end eq "" || [$path_end is_unconstrained]} { give_up "u_phy$n: no constrained $name path" }
    # Keep numbers only, because the next search frees its path ends.
    dict set figures $name [sta::time_sta_ui [$path_end slack]]
    dict set figures ${name}_margin [sta::time_sta_ui [$path_end margin]]
    dict set figures ${name}_latency [sta::time_sta_ui [$path_end target_clk_delay]]
  }

  # The PHY's share of the cycle: its output window and its capture window
  set late [vertex_arrival u_phy$n/phy_valid max $word$n]
  set early [vertex_arrival u_phy$n/phy_valid min $word$n]
  if {$late eq "" || $early eq ""} { give_up "u_phy$n/phy_valid has no arrival of $word$n" }
  set output_window [expr {$late - $early}]
  set capture_window [expr {[dict get $figures code_setup_margin] + [dict get $figures code_hold_margin]}]

  # Alignment of the view against this build's mean arrival at the port registers
  set pin_latency [dict get $figures sample_setup_latency]
  set measured [expr {$pin_latency + $partition_arrival}]
  set misalignment [expr {$early - $measured}]

  foreach name {sample_setup sample_hold code_setup code_hold} {
    puts [format "FIGURE u_phy%d %s_slack_ps %.1f" $n $name [dict get $figures $name]]
  }
  puts [format "FIGURE u_phy%d output_window_ps %.1f capture_window_ps %.1f" $n $output_window $capture_window]
  puts [format "FIGURE u_phy%d alignment_ps %.1f mean_port_register_arrival_ps %.1f (%.1f to the partition pin)" \
    $n $early $measured $pin_latency]
  lappend table [format "%-6s %10.1f %10.1f %10.1f %10.1f %8.1f %8.1f %8.1f" u_phy$n \
    [dict get $figures sample_setup] [dict get $figures sample_hold] [dict get $figures code_setup] \
    [dict get $figures code_hold] $output_window $capture_window $misalignment]

  # Judge the PHY's side against its budget and the block's side by slack.
  # The alignment may differ from this build's arrival by the top's 10 ps
  # share of the word-clock insertion, which the view takes as its budget.
  if {$output_window > $budget + 0.05} {
    puts [format "MISS u_phy%d output window %.1f ps over the %.0f ps budget" $n $output_window $budget]
    set failed 1
  }
  if {$capture_window > $budget + 0.05} {
    puts [format "MISS u_phy%d capture window %.1f ps over the %.0f ps budget" $n $capture_window $budget]
    set failed 1
  }
  if {abs($misalignment) > 10.05} {
    puts [format "MISS u_phy%d view aligned %.1f ps from the mean port-register arrival" $n $misalignment]
    set failed 1
  }
  foreach name {sample_setup sample_hold code_setup code_hold} {
    if {[dict get $figures $name] < 0} {
      puts [format "MISS u_phy%d %s slack %.1f ps" $n $name [dict get $figures $name]]
      set failed 1
    }
  }
}

# Worst paths
set report $out_dir/phy_timing.rpt
sta::redirect_file_begin $report
report_checks -path_delay max -through [get_pins {u_phy*/phy_sample* u_phy*/phy_valid}] -format full_clock_expanded
report_checks -path_delay min -through [get_pins {u_phy*/phy_sample* u_phy*/phy_valid}] -format full_clock_expanded
report_checks -path_delay max -to [get_pins u_phy*/phy_code*] -format full_clock_expanded
report_checks -path_delay min -to [get_pins u_phy*/phy_code*] -format full_clock_expanded
sta::redirect_file_end

puts ""
puts "phy timing: $mode $corner, slack and windows in ps, misalignment of the view against this build"
puts [format "%-6s %10s %10s %10s %10s %8s %8s %8s" phy sample_su sample_ho code_su code_ho out_win cap_win misalign]
puts [join $table "\n"]
puts "phy timing: worst paths in $report"
if {$failed} {
  puts "PHY TIMING FAIL: $mode $corner"
  exit 1
}
puts "PHY TIMING PASS: $mode $corner"
exit 0
