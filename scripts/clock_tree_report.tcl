# Partition clock insertion and skew

proc give_up {message} {
  puts "ERROR clock tree report: $message"
  exit 1
}

proc setting {variable default} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return $::env($variable)
  }
  return $default
}
set db [setting CLOCK_DB build/dqrx_channel/6_final.odb]
set spef [setting CLOCK_SPEF build/dqrx_channel/6_final.spef]
set corner [setting CLOCK_CORNER SS]
set mode [setting CLOCK_MODE high_rate]
set out [setting CLOCK_OUT build/metrics/clock_tree_${mode}_$corner.txt]
set limits [dict create word_insertion [setting CLOCK_WORD_INSERTION_LIMIT 410] \
  word_skew [setting CLOCK_WORD_SKEW_LIMIT 80] core_insertion [setting CLOCK_CORE_INSERTION_LIMIT 330] \
  core_skew [setting CLOCK_CORE_SKEW_LIMIT 50]]
set port_levels [setting CLOCK_PORT_LEVELS 40]
if {$corner ni {SS FF}} {
  give_up "CLOCK_CORNER is '$corner', expected SS or FF"
}
if {$mode ni {high_rate low_rate scan_shift}} {
  give_up "CLOCK_MODE is '$mode', expected high_rate, low_rate or scan_shift"
}
set inputs [list $db [setting CHANNEL_SDC_DIR constraints/dqrx_channel]/$mode.sdc]
if {$spef ne "placement"} {
  lappend inputs $spef
}
foreach file $inputs {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
  if {[clock seconds] - [file mtime $file] < 60} {
    give_up "$file changed less than a minute ago and may still be written"
  }
}

# Read the kit views of one corner through the flow's setup
if {![info exists ::env(CHANNEL_DIR)]} {
  set ::env(CHANNEL_DIR) build/dqrx_channel
}
source flow/channel/setup.tcl
read_kit $corner
read_db $db
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "$db holds no block"
}

set lines {}
proc record {args} {
  global lines
  set line [join $args " "]
  lappend lines $line
  puts $line
}
record database [file normalize $db]
record mode $mode
record corner $corner

# Read the extracted SPEF, or estimate from placement while no SPEF exists
if {$spef eq "placement"} {
  set_wire_estimates
  estimate_parasitics -placement
  record parasitics placement_estimate
  puts "clock tree report: parasitics are placement estimates, not extraction"
} else {
  utl::teeStringBegin
  read_spef $spef
  set spef_log [utl::teeStringEnd]
  record parasitics [file normalize $spef]
  set spef_warnings [regexp -all -line {^\[?WARNING} $spef_log]
  record spef_warnings $spef_warnings
  if {$spef_warnings} {
    give_up "$spef gave $spef_warnings warnings, so it does not match $db"
  }
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set annotation [utl::redirectStringEnd]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    give_up "report_parasitic_annotation gave no counts"
  }

  # Drivers without a load may have no parasitics and carry no timing.
  set loaded 0
  foreach name [regexp -all -inline -line {^ \S+$} $annotation] {
    set iterm [$block findITerm [string trim $name]]
    if {$iterm eq "NULL"} {
      incr loaded
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr loaded
    }
  }
  record unannotated_drivers $unannotated
  record unannotated_loaded_drivers $loaded
  record partially_unannotated_drivers $partial
  if {$loaded || $partial} {
    give_up "$loaded loaded and $partial partially annotated drivers lack parasitics in $spef"
  }
}

# Count tree buffers, to tell a built tree from ideal clock nets
set tree_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] || [string match clkload* [$inst getName]]} {
    incr tree_buffers
  }
}
record clock_tree_buffers $tree_buffers
if {$tree_buffers == 0} {
  puts "clock tree report: no clock tree in $db, so latencies are those of unbuffered clock nets"
}

# Read the constraints with the tree built, so clocks are propagated
set ::clock_tree_built 1
read_mode_sdc $mode
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Measure the latency of a register's active edge, early and late, per clock
proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

proc pin_latencies {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  set found [dict create]
  if {$edge eq ""} {
    return $found
  }
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark]} {
        continue
      }
      set source [expr {$mark eq "^" ? "rise" : "fall"}]
      set latency [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]]
      if {![dict exists $found $clock $side]} {
        dict set found $clock $side $latency
      } elseif {$side eq "min"} {
        dict set found $clock $side [expr {min($latency, [dict get $found $clock $side])}]
      } else {
        dict set found $clock $side [expr {max($latency, [dict get $found $clock $side])}]
      }
    }
    $paths finish
  }
  return $found
}

# Find the port registers: those whose D is reached from a data input, or
# whose Q reaches a data output, through logic alone
set control_ports {wclk_f wclk_h core_clk scan_clk rst_wclk_n rst_core_n test_mode scan_en scan_in* scan_out*}
proc data_ports {ports} {
  global control_ports
  set kept {}
  foreach port $ports {
    set control 0
    foreach pattern $control_ports {
      if {[string match $pattern [get_full_name $port]]} {
        set control 1
      }
    }
    if {!$control} {
      lappend kept $port
    }
  }
  return $kept
}
set data_inputs [data_ports [all_inputs]]
set data_outputs [data_ports [all_outputs]]
set port_cells [dict create]
foreach cell [get_fanout -from $data_inputs -flat -only_cells -endpoints_only -levels $port_levels -trace_arcs timing] {
  dict set port_cells [get_full_name $cell] input
}
foreach cell [get_fanin -to $data_outputs -flat -only_cells -startpoints_only -levels $port_levels -trace_arcs timing] {
  set name [get_full_name $cell]
  dict set port_cells $name [expr {[dict exists $port_cells $name] ? "both" : "output"}]
}
record data_input_ports [llength $data_inputs]
record data_output_ports [llength $data_outputs]

# Measure every register clock pin. The rate mux's own flops run on the raw
# clocks ahead of the mux and are kept apart.
set latencies [dict create]
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[string match u_clkroot/* $cell]} {
    set group rate_mux
  } elseif {[dict exists $port_cells $cell]} {
    set group port
  } else {
    set group core
  }
  set found [pin_latencies $pin]
  if {![dict size $found]} {
    incr unclocked
    continue
  }
  dict for {clock sides} $found {
    if {[dict exists $sides min] && [dict exists $sides max]} {
      dict lappend latencies [list $clock $group] [list [dict get $sides min] [dict get $sides max]]
    }
  }
}
record unclocked_registers $unclocked

# Tabulate each clock. Skew is the spread of the late latency, around_mean
# the largest distance from the mean, and skew_ocv the late maximum less the
# early minimum, as report_clock_latency gives it.
proc summarize {entries} {
  set early_min 1e30
  set late_min 1e30
  set late_max -1e30
  set sum 0.0
  foreach entry $entries {
    lassign $entry early late
    set early_min [expr {min($early_min, $early)}]
    set late_min [expr {min($late_min, $late)}]
    set late_max [expr {max($late_max, $late)}]
    set sum [expr {$sum + $late}]
  }
  set mean [expr {$sum / [llength $entries]}]
  set around [expr {max($late_max - $mean, $mean - $late_min)}]
  return [list [llength $entries] $early_min $late_min $late_max $mean [expr {$late_max - $late_min}] $around \
    [expr {$late_max - $early_min}]]
}
puts [format "%-9s %-9s %9s %9s %9s %9s %9s %8s %8s %8s" clock registers count early_min late_min \
  late_max late_mean skew around skew_ocv]
set judged [dict create]
set clocks [lsort -unique [lmap key [dict keys $latencies] {lindex $key 0}]]
foreach clock $clocks {
  set behind_mux {}
  set rows {}
  foreach group {core port rate_mux} {
    if {[dict exists $latencies [list $clock $group]]} {
      set entries [dict get $latencies [list $clock $group]]
      lappend rows $group $entries
      if {$group ne "rate_mux"} {
        lappend behind_mux {*}$entries
      }
    }
  }
  if {[llength $behind_mux]} {
    set rows [list all $behind_mux {*}$rows]
    dict set judged $clock [summarize $behind_mux]
  }
  foreach {group entries} $rows {
    lassign [summarize $entries] count early_min late_min late_max mean skew around skew_ocv
    puts [format "%-9s %-9s %9d %9.1f %9.1f %9.1f %9.1f %8.1f %8.1f %8.1f" $clock $group $count \
      $early_min $late_min $late_max $mean $skew $around $skew_ocv]
    lappend lines [format "latency %s %s registers %d early_min %.1f late_min %.1f late_max %.1f late_mean %.1f skew %.1f around_mean %.1f skew_ocv %.1f" \
      $clock $group $count $early_min $late_min $late_max $mean $skew $around $skew_ocv]
  }
}

# Judge the partition's shares of the clock limits at the corner of record,
# from its clock pins to its registers
set misses 0
proc judge {name clock value limit} {
  global misses
  set verdict [expr {$value < $limit ? "PASS" : "MISS"}]
  if {$verdict eq "MISS"} {
    incr misses
  }
  record [format "%s %s %s %.1f ps, limit under %s ps" $verdict $name $clock $value $limit]
}
if {$mode eq "scan_shift" || $corner ne "SS"} {
  puts "clock tree report: the clock limits hold at SS in the functional modes and are not judged here"
} else {
  set word [expr {$mode eq "high_rate" ? "WCLK_F" : "WCLK_H"}]
  foreach {kind clock} [list word $word core CORE_CLK] {
    if {![dict exists $judged $clock]} {
      record "MISS ${kind}_clock $clock reaches no register behind its mux"
      incr misses
      continue
    }
    lassign [dict get $judged $clock] count early_min late_min late_max mean skew around
    judge ${kind}_clock_insertion $clock $late_max [dict get $limits ${kind}_insertion]
    judge ${kind}_clock_skew $clock $skew [dict get $limits ${kind}_skew]
  }
}
record misses $misses

file mkdir [file dirname $out]
set file [open $out w]
puts $file [join $lines "\n"]
close $file
puts "clock tree report: wrote $out"
puts "CLOCK TREE: $misses miss(es)"
if {$misses} {
  exit 2
}
exit 0
