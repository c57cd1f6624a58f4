# Idle and full-load cell power by register group

proc give_up {message} {
  puts "idle_power: ERROR $message"
  exit 1
}

set started [clock seconds]
proc progress {message} {
  global started
  puts [format "idle_power: %s (%d s)" $message [expr {[clock seconds] - $started}]]
}

foreach variable {IDLE_POWER_TOP_NETLIST IDLE_POWER_TOP_SPEF IDLE_POWER_CHANNEL_NETLIST
    IDLE_POWER_CHANNEL_SPEF IDLE_POWER_CORNER IDLE_POWER_MODE IDLE_POWER_OUT IDLE_POWER_LIMIT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    give_up "$variable is not set"
  }
}
set corner $::env(IDLE_POWER_CORNER)
set mode $::env(IDLE_POWER_MODE)
set out_dir $::env(IDLE_POWER_OUT)
set limit_pct $::env(IDLE_POWER_LIMIT)
set channels {0 1 2 3}
set windows {workload idle}
set sram_masters {fakeram7_64x256 fakeram7_128x64 fakeram_256x64}
set mode_sdc constraints/dqrx_top/$mode.sdc
set channel_sdc constraints/dqrx_channel/$mode.sdc

# Check the inputs
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libraries $kit/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$date.lib.gz
  }
  lappend libraries $kit/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach sram $sram_masters {
  lappend libraries $kit/$sram.lib
}
set inputs [list $::env(IDLE_POWER_CHANNEL_NETLIST) $::env(IDLE_POWER_TOP_NETLIST) \
  $::env(IDLE_POWER_TOP_SPEF) $::env(IDLE_POWER_CHANNEL_SPEF) $mode_sdc $channel_sdc]
foreach window $windows {
  lappend inputs $out_dir/$window.act
}
foreach file [list {*}$libraries {*}$inputs] {
  if {![file readable $file] || [file size $file] == 0} {
    give_up "cannot read $file"
  }
}

# Read the corner's cells and SRAM views
suppress_msg 1212
foreach file $libraries {
  read_liberty $file
}
progress "read [llength $libraries] Liberty files of corner $corner"

# Link the top to the partition's gates
read_verilog $::env(IDLE_POWER_CHANNEL_NETLIST)
read_verilog $::env(IDLE_POWER_TOP_NETLIST)
sta::redirect_string_begin
set failed [catch {link_design dqrx_top} message]
set link_log [sta::redirect_string_end]
if {$failed || !$message} {
  give_up "dqrx_top does not link: $message"
}
foreach {line module} [regexp -all -inline -line {module (\S+) not found} $link_log] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $module]} {
    give_up "$module has no definition"
  }
}
foreach n $channels {
  set cell [get_cells -quiet u_ch$n]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
    give_up "u_ch$n is not the partition's gate netlist"
  }
}
progress "linked dqrx_top with [llength $channels] partition netlists"

# Read the parasitics, the partition's once for each instance. A warning
# means that a SPEF does not match its netlist.
sta::redirect_string_begin
read_spef $::env(IDLE_POWER_TOP_SPEF)
foreach n $channels {
  read_spef -path u_ch$n $::env(IDLE_POWER_CHANNEL_SPEF)
}
set spef_log [sta::redirect_string_end]
set spef_warnings [regexp -all -inline -line {^Warning.*$} $spef_log]
if {[llength $spef_warnings]} {
  puts [join [lrange $spef_warnings 0 4] "\n"]
  give_up "the SPEF files gave [llength $spef_warnings] warnings"
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  give_up "report_parasitic_annotation gave no counts"
}

# Drivers without a load (tie cells on unused bits, open outputs) may lack
# parasitics, and a loaded one stops the run.
set loaded {}
foreach name [regexp -all -inline -line {^ \S+$} $annotation] {
  set pin [get_pins -quiet [string trim $name]]
  if {![llength $pin] || [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] > 1} {
    lappend loaded [string trim $name]
  }
}
if {[llength $loaded] || $partial} {
  give_up "[llength $loaded] loaded and $partial partially annotated drivers lack parasitics, first [lrange $loaded 0 4]"
}
progress "read the parasitics, $unannotated drivers without a load and without parasitics"

# Read the mode's constraints with the tree built, then carry the
# partition's own constraints onto each instance
set ::clock_tree_built 1
set ::env(SIGNOFF_CORNER) $corner
sta::redirect_string_begin
set failed [catch {read_sdc $mode_sdc} message]
set sdc_log [sta::redirect_string_end]
if {$failed} {
  puts $sdc_log
  give_up "reading $mode_sdc failed: $message"
}
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] partition_constraints.tcl]
foreach n $channels {
  if {[catch {partition::read $channel_sdc u_ch$n {}} message]} {
    give_up $message
  }
}
if {[catch partition::apply message]} {
  give_up $message
}
progress "read $mode_sdc and the partition's constraints, [llength [all_clocks]] clocks"

# Sort the cells
proc load_pins {net} {
  set found {}
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {![$pin is_hierarchical] && ![$pin is_top_level_port] && [get_property $pin direction] eq "input"} {
      lappend found $pin
    }
  }
  $iterator finish
  return $found
}

proc output_nets {instance} {
  set found {}
  set iterator [$instance pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[get_property $pin direction] eq "output"} {
      set net [$pin net]
      if {$net ne "NULL"} {
        lappend found $net
      }
    }
  }
  $iterator finish
  return $found
}

set cells {}
array set kind {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} {
    continue
  }
  set master [get_property $instance ref_name]
  lappend cells $instance
  if {[regexp {^fakeram} $master]} {
    set kind($instance) sram
  } elseif {[regexp {^ICG} $master]} {
    set kind($instance) icg
  } elseif {[llength [get_pins -quiet -of_objects $instance -filter "is_register_clock == 1"]]} {
    set kind($instance) register
  } else {
    set kind($instance) logic
  }
}
progress "found [llength $cells] cells"

# Trace each clock from its port to the register clock pins. Cells after a
# clock gate belong to the gated registers, cells before it to the tree.
array set clocking {}
array set tree {}
set front {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend front [list [get_nets [get_full_name $source]] ungated]
  }
}
foreach port [get_ports -quiet scan_clk] {
  lappend front [list [get_nets [get_full_name $port]] ungated]
}
while {[llength $front]} {
  set next {}
  foreach entry $front {
    lassign $entry net state
    foreach pin [load_pins $net] {
      set instance [$pin instance]
      if {![info exists kind($instance)]} {
        continue
      }
      switch $kind($instance) {
        register - sram {
          if {[get_property $pin is_register_clock]} {
            set clocking($instance) $state
          }
        }
        icg {
          if {[get_name $pin] eq "CLK" && ![info exists tree($instance)]} {
            set tree($instance) $state
            foreach output [output_nets $instance] {
              lappend next [list $output gated]
            }
          }
        }
        logic {
          if {![info exists tree($instance)]} {
            set tree($instance) $state
            foreach output [output_nets $instance] {
              lappend next [list $output $state]
            }
          }
        }
      }
    }
  }
  set front $next
}

# Give each register its group. The sample port register is the partition's
# input register, 507 flops in each partition.
array set group {}
set sources [dict create sample {} ungated {} gated {}]
set sample_flops 0
set unclocked {}
foreach instance $cells {
  set name [get_full_name $instance]
  switch $kind($instance) {
    sram {
      set group($instance) sram
      dict lappend sources gated {*}[output_nets $instance]
    }
    icg {
      set group($instance) clock
    }
    register {
      if {![info exists clocking($instance)]} {
        lappend unclocked $name
        continue
      }
      if {$clocking($instance) eq "gated"} {
        set group($instance) gated
      } elseif {[regexp {^u_ch[0-3]/u_ingress/} $name]} {
        set group($instance) sample
        incr sample_flops
      } else {
        set group($instance) ungated
      }
      dict lappend sources $group($instance) {*}[output_nets $instance]
    }
    logic {
      if {[info exists tree($instance)]} {
        set group($instance) [expr {$tree($instance) eq "gated" ? "gated" : "clock"}]
      }
    }
  }
}
if {[llength $unclocked]} {
  give_up "[llength $unclocked] registers get no clock from the ports, first [lrange $unclocked 0 2]"
}
if {$sample_flops != 507 * [llength $channels]} {
  give_up "found $sample_flops sample port flops, expected [expr {507 * [llength $channels]}]"
}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {[regexp {^(wclk_|core_clk|scan_clk)} $name]} {
    continue
  }
  set net [get_nets $name]
  if {[regexp {^(phy_sample|phy_valid)} $name]} {
    dict lappend sources sample $net
  } else {
    dict lappend sources ungated $net
  }
}

# Give the logic the group of the registers or ports that drive it. Logic
# that several groups drive goes to the first of sample, ungated, gated,
# because at idle the gated registers hold still.
foreach name {sample ungated gated} {
  set front [dict get $sources $name]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach pin [load_pins $net] {
        set instance [$pin instance]
        if {![info exists kind($instance)] || $kind($instance) ne "logic" || [info exists group($instance)]} {
          continue
        }
        set group($instance) $name
        lappend next {*}[output_nets $instance]
      }
    }
    set front $next
  }
}
foreach instance $cells {
  if {![info exists group($instance)]} {
    set group($instance) constant
  }
}
progress "grouped the cells by register group"

# Read one window's activity, one line for each traced net bit:
# toggles, time at 1 (ps) and the net's path below the design
proc read_activity {file} {
  set channel [open $file r]
  if {[gets $channel header] < 0 || ![regexp {^window (\d+) (\d+)$} $header -> from to] || $to <= $from} {
    close $channel
    give_up "$file has no window line"
  }
  set activity [dict create]
  set line_number 1
  while {[gets $channel line] >= 0} {
    incr line_number
    if {![regexp {^(\d+) (\d+) (\S+)$} $line -> toggles high name]} {
      close $channel
      give_up "$file line $line_number does not read: $line"
    }
    dict set activity $name [list $toggles $high]
  }
  close $channel
  return [list $from $to $activity]
}

# Set every connected pin of every cell from its net's activity. A pin whose
# net the simulation did not trace stops the run.
proc annotate {window activity length_ps} {
  global cells
  set seconds [expr {$length_ps * 1e-12}]
  set annotated 0
  set open 0
  set missing {}
  array set net_key {}
  foreach instance $cells {
    set iterator [$instance pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {[get_property $pin direction] ni {input output bidirect}} {
        continue
      }
      set net [$pin net]
      if {$net eq "NULL"} {
        incr open
        continue
      }
      if {![info exists net_key($net)]} {
        set net_key($net) [get_full_name $net]
      }
      set key $net_key($net)
      if {![dict exists $activity $key]} {
        lappend missing [get_full_name $pin]
        continue
      }
      lassign [dict get $activity $key] toggles high
      sta::set_power_pin_activity $pin [expr {$toggles / $seconds}] [expr {double($high) / $length_ps}]
      incr annotated
    }
    $iterator finish
  }
  puts [format "idle_power: %s window, %d pins annotated, %d without a net, %d missing" $window $annotated \
    $open [llength $missing]]
  if {[llength $missing]} {
    puts "idle_power: pins without activity, first of them:"
    foreach pin [lrange $missing 0 9] {
      puts "  $pin"
    }
    give_up "[llength $missing] pins of the $window window have no activity from the simulation"
  }
}

# Check that each clock port ran at its constrained period
proc check_clocks {window activity length_ps} {
  foreach clock [all_clocks] {
    set period [get_property $clock period]
    foreach source [get_property $clock sources] {
      set name [get_full_name $source]
      if {![dict exists $activity $name]} {
        give_up "clock port $name has no activity in the $window window"
      }
      set toggles [lindex [dict get $activity $name] 0]
      set expected [expr {2.0 * $length_ps / $period}]
      if {abs($toggles - $expected) > 0.01 * $expected + 2} {
        give_up [format "clock port %s toggled %d times in the %s window, %.0f expected at %.1f ps" \
          $name $toggles $window $expected $period]
      }
    }
  }
}

# Sum each window's power by group
set groups {sample ungated clock gated constant}
set blocks {u_ch0 u_ch1 u_ch2 u_ch3 top}
array set cell_count {}
array set flop_count {}
array set block {}
foreach name [list {*}$groups sram leakage] {
  set cell_count($name) 0
  set flop_count($name) 0
}
foreach instance $cells {
  incr cell_count($group($instance))
  if {$kind($instance) eq "register"} {
    incr flop_count($group($instance))
  }
  set block($instance) top
  regexp {^(u_ch[0-3])/} [get_full_name $instance] -> block($instance)
}
foreach window $windows {
  lassign [read_activity $out_dir/$window.act] from to activity
  set length_ps [expr {$to - $from}]
  set window_ps($window) $length_ps
  progress [format "read the %s window, %.1f to %.1f ns, %d traced bits" $window [expr {$from / 1e3}] \
    [expr {$to / 1e3}] [dict size $activity]]
  check_clocks $window $activity $length_ps
  annotate $window $activity $length_ps

  # Compare the clock gates' outputs with their clocks
  set open_gates 0
  set gate_count 0
  set gated_toggles 0.0
  set clock_toggles 0.0
  foreach instance $cells {
    if {$kind($instance) ne "icg"} {
      continue
    }
    incr gate_count
    set clock_net [get_full_name [[get_pins -of_objects $instance -filter "name == CLK"] net]]
    set gated_net [get_full_name [[get_pins -of_objects $instance -filter "name == GCLK"] net]]
    set in [lindex [dict get $activity $clock_net] 0]
    set out [lindex [dict get $activity $gated_net] 0]
    set clock_toggles [expr {$clock_toggles + $in}]
    set gated_toggles [expr {$gated_toggles + $out}]
    if {$out > 0.01 * $in} {
      incr open_gates
    }
  }
  set gate_share($window) [expr {$clock_toggles > 0 ? 100.0 * $gated_toggles / $clock_toggles : 0.0}]
  set gates_open($window) $open_gates
  puts [format "idle_power: %s window, %d of %d clock gates pass over 1%% of their clock edges, %.2f%% of all" \
    $window $open_gates $gate_count $gate_share($window)]
  unset activity

  foreach name [list {*}$groups sram sram_internal sram_switching sram_leakage leakage] {
    set power($window,$name) 0.0
  }
  foreach name $blocks {
    set power($window,block,$name) 0.0
  }
  foreach instance $cells {
    lassign [sta::instance_power $instance [sta::cmd_scene]] internal switching leakage total
    set name $group($instance)
    if {$name eq "sram"} {
      foreach part {internal switching leakage} {
        set power($window,sram_$part) [expr {$power($window,sram_$part) + [set $part]}]
      }
      set power($window,sram) [expr {$power($window,sram) + $total}]
      continue
    }
    set power($window,$name) [expr {$power($window,$name) + $internal + $switching}]
    set power($window,leakage) [expr {$power($window,leakage) + $leakage}]
    set key $window,block,$block($instance)
    set power($key) [expr {$power($key) + $total}]
  }
  set power($window,cells) 0.0
  foreach name [list {*}$groups leakage] {
    set power($window,cells) [expr {$power($window,cells) + $power($window,$name)}]
  }
  progress [format "summed the %s window, %.3f mW of cells" $window [expr {1e3 * $power($window,cells)}]]
}

# Report
array set label {
  sample "sample port registers"
  ungated "other ungated flops"
  clock "clock trees to the ICGs, ICGs, muxes"
  gated "gated data registers"
  leakage "leakage of every cell"
  constant "logic driven by no register or port"
}
array set budget {sample 4 ungated 3 clock 5 gated 1 leakage 2 constant 0}
set cell_count(leakage) [expr {[llength $cells] - $cell_count(sram)}]
set full $power(workload,cells)
if {$full <= 0} {
  give_up "the workload window gave no cell power"
}
set ratio [expr {100.0 * $power(idle,cells) / $full}]
set report [open $out_dir/idle_power.rpt w]
proc line {text} {
  global report
  puts $text
  puts $report $text
}
line [format "idle power at %s, mode %s, workload window %.1f ns, idle window %.1f ns" $corner $mode \
  [expr {$window_ps(workload) / 1e3}] [expr {$window_ps(idle) / 1e3}]]
line ""
line [format "  %-40s %7s %7s %10s %10s %8s %7s" group cells flops full_mW idle_mW idle_pct budget]
set over {}
foreach name {sample ungated clock gated leakage constant} {
  set pct [expr {100.0 * $power(idle,$name) / $full}]
  set mark ""
  if {$pct > $budget($name)} {
    set mark over
    lappend over $name
    puts [format "MISS idle_power_group %s %.2f%%, budget %d%%" $name $pct $budget($name)]
  }
  line [format "  %-40s %7d %7s %10.3f %10.3f %8.2f %6d%% %s" $label($name) $cell_count($name) \
    [expr {$name eq "leakage" ? "-" : $flop_count($name)}] [expr {1e3 * $power(workload,$name)}] \
    [expr {1e3 * $power(idle,$name)}] $pct $budget($name) $mark]
}
line [format "  %-40s %7d %7d %10.3f %10.3f %8.2f %6d%%" "cells in total" $cell_count(leakage) \
  [expr {$flop_count(sample) + $flop_count(ungated) + $flop_count(gated)}] [expr {1e3 * $full}] \
  [expr {1e3 * $power(idle,cells)}] $ratio $limit_pct]
line ""
line [format "  %-40s %10s %10s %10s %10s" "SRAMs, apart (Liberty views)" internal_mW switching_mW leakage_mW total_mW]
foreach window $windows {
  line [format "  %-40s %10.3f %10.3f %10.3f %10.3f" "$cell_count(sram) SRAMs, $window window" \
    [expr {1e3 * $power($window,sram_internal)}] [expr {1e3 * $power($window,sram_switching)}] \
    [expr {1e3 * $power($window,sram_leakage)}] [expr {1e3 * $power($window,sram)}]]
}
line ""
line [format "  %-40s %10s %10s" "block (cells without SRAMs)" full_mW idle_mW]
foreach name $blocks {
  line [format "  %-40s %10.3f %10.3f" $name [expr {1e3 * $power(workload,block,$name)}] \
    [expr {1e3 * $power(idle,block,$name)}]]
}
line ""
line [format "  clock gates passing edges: %d at full load, %d at idle (%.2f%% and %.2f%% of their clock edges)" \
  $gates_open(workload) $gates_open(idle) $gate_share(workload) $gate_share(idle)]
close $report
puts [format "FIGURE full_load_cell_power_mw %.3f" [expr {1e3 * $full}]]
puts [format "FIGURE idle_cell_power_mw %.3f" [expr {1e3 * $power(idle,cells)}]]
puts [format "FIGURE sram_full_load_power_mw %.3f" [expr {1e3 * $power(workload,sram)}]]
puts [format "FIGURE sram_idle_power_mw %.3f" [expr {1e3 * $power(idle,sram)}]]
puts [format "FIGURE idle_power_pct %.2f" $ratio]
puts "idle_power: groups over their budget: [expr {[llength $over] ? [join $over {, }] : {none}}]"
