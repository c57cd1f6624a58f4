# Flat timing of the top with its partitions

proc give_up {message} {
  puts "ERROR flat timing: $message"
  exit 1
}

set started [clock seconds]
proc progress {message} {
  global started
  puts [format "flat timing: %s (%d s)" $message [expr {[clock seconds] - $started}]]
}

# Check the run settings
foreach variable {FLAT_MODE FLAT_CORNER} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    give_up "$variable is not set"
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
if {$mode ni {high_rate low_rate scan_shift}} {
  give_up "FLAT_MODE is '$mode', expected high_rate, low_rate or scan_shift"
}
if {$corner ni {SS FF}} {
  give_up "FLAT_CORNER is '$corner', expected SS or FF"
}
proc setting {variable default} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return $::env($variable)
  }
  return $default
}
set top_dir [setting FLAT_TOP_DIR build/dqrx_top]
set channel_dir [setting FLAT_CHANNEL_DIR build/dqrx_channel]
set sdc_dir [setting FLAT_SDC_DIR constraints/dqrx_top]
set channel_sdc_dir [setting FLAT_CHANNEL_SDC_DIR constraints/dqrx_channel]
set out_dir [setting FLAT_OUT build/flat_timing/${mode}_$corner]
set channels {0 1 2 3}
set sram_masters {fakeram7_64x256 fakeram7_128x64 fakeram_256x64}
set limits [dict create word_insertion [setting FLAT_WORD_INSERTION_LIMIT 420] \
  word_skew [setting FLAT_WORD_SKEW_LIMIT 80] core_insertion [setting FLAT_CORE_INSERTION_LIMIT 600] \
  core_skew [setting FLAT_CORE_SKEW_LIMIT 100]]

# Check that every input is complete and at rest
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libraries $kit/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
  }
  lappend libraries $kit/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach sram $sram_masters {
  lappend libraries $kit/$sram.lib
}
set inputs [list $channel_dir/6_final.v $top_dir/6_final.v $top_dir/6_final.spef \
  $channel_dir/6_final.spef $sdc_dir/$mode.sdc $channel_sdc_dir/$mode.sdc]
foreach file [list {*}$libraries {*}$inputs] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}
foreach file $inputs {
  if {[clock seconds] - [file mtime $file] < 60} {
    give_up "$file changed less than a minute ago and may still be written"
  }
}
file mkdir $out_dir
set report [open $out_dir/flat_timing.rpt w]
set figures [open $out_dir/figures.txt w]
proc note {line} {
  global report
  puts $line
  puts $report $line
}
proc figure {args} {
  global figures
  set line "FIGURE [join $args " "]"
  note $line
  puts $figures $line
}
note "flat timing: mode $mode, corner $corner, top $top_dir, partition $channel_dir"
figure mode $mode
figure corner $corner

# Read the kit and SRAM views of one corner. Several corners in one session
# mix their clock latencies, so every corner gets a session of its own.
suppress_msg 1212
foreach file $libraries {
  read_liberty $file
}
progress "read [llength $libraries] Liberty files"

# Read the partition netlist first, so that dqrx_channel links to its gates
read_verilog $channel_dir/6_final.v
read_verilog $top_dir/6_final.v
sta::redirect_string_begin
set linked [catch {link_design dqrx_top} message]
set link_log [sta::redirect_string_end]
puts -nonewline $link_log
if {$linked || !$message} {
  give_up "dqrx_top does not link: $message"
}
set physical_boxes {}
foreach {line module} [regexp -all -inline -line {module (\S+) not found} $link_log] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $module]} {
    give_up "the netlist does not link: $module has no definition"
  }
  lappend physical_boxes $module
}
if {[llength $physical_boxes]} {
  note "flat timing: physical-only masters linked as empty boxes: [join $physical_boxes {, }]"
}
foreach n $channels {
  set cell [get_cells -quiet u_ch$n]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
    give_up "u_ch$n is not the partition's gate netlist"
  }
}
progress "linked dqrx_top with [llength $channels] partition netlists"

# Read the parasitics, the partition's once for each instance. A warning here
# means the SPEF does not match the netlist, so it stops the run.
sta::redirect_string_begin
read_spef $top_dir/6_final.spef
foreach n $channels {
  read_spef -path u_ch$n $channel_dir/6_final.spef
}
set spef_log [sta::redirect_string_end]
set spef_warnings [regexp -all -inline -line {^Warning.*$} $spef_log]
figure spef_warnings [llength $spef_warnings]
if {[llength $spef_warnings]} {
  puts [join [lrange $spef_warnings 0 4] "\n"]
  give_up "the SPEF files gave [llength $spef_warnings] warnings"
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  give_up "report_parasitic_annotation gave no counts: $annotation"
}

# Drivers without a load (tie cells on unused bits, dangling outputs) may have
# no parasitics and carry no timing, so only loaded ones fail the run.
set loaded {}
set loadless 0
foreach name [regexp -all -inline -line {^ \S+$} $annotation] {
  set pin [get_pins -quiet [string trim $name]]
  set loads 0
  set net {}
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  }
  if {[llength $net] && $net ne "NULL"} {
    foreach other [get_pins -quiet -of_objects $net] {
      if {$other ne $pin} {
        incr loads
      }
    }
  }
  if {$loads || ![llength $pin]} {
    lappend loaded [string trim $name]
  } else {
    incr loadless
  }
}
figure unannotated_drivers_loaded [llength $loaded]
figure unannotated_drivers_without_load $loadless
figure partially_unannotated_drivers $partial
if {[llength $loaded] || $partial} {
  give_up "[llength $loaded] loaded and $partial partially annotated drivers lack parasitics, first [lrange $loaded 0 4]"
}
progress "read the parasitics, every loaded driver annotated"

# Read the mode's constraints with the tree built. They set globals of their
# own (srams, word, clock), so this script keeps other names.
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $sdc_dir/$mode.sdc} message]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {$failed} {
  give_up "reading $sdc_dir/$mode.sdc failed: $message"
}
set sdc_warnings [regexp -all -inline -line {^Warning.*$} $sdc_log]
figure sdc_warnings [llength $sdc_warnings]
foreach line $sdc_warnings {
  note "flat timing: $line"
}
set_propagated_clock [all_clocks]
progress "read $mode.sdc"

# OpenSTA passes no rising edge through a clock gate whose test enable is held
# at 1, so shift would leave every gated register unclocked. Hold test mode at
# the test-mux pins instead of the ports, as the top's placed report does.
if {$mode eq "scan_shift"} {
  unset_case_analysis [get_ports {test_mode scan_en}]
  set_case_analysis 1 [get_pins u_core_nand_scan.u_nand/B]
  set_case_analysis 0 [get_pins u_core_nand_func.u_nand/B]
  foreach n $channels {
    foreach side {w c} {
      set_case_analysis 1 [get_pins u_ch$n/u_clkroot/u_scan_$side/u_nand/B]
      set_case_analysis 0 [get_pins u_ch$n/u_clkroot/u_func_$side/u_nand/B]
    }
  }
  # The scan enable is held where it acts, at the SE pin of every scan flop
  # of both levels, as the flow's shift sessions hold it
  # (flow/top/shift_case.tcl), so the gates' test enable stays free. The
  # two ports are constants in shift (the scan_shift constraints hold them
  # by case analysis), so no path starts at them: left free here, the
  # scan_en port would be timed into every SE pin as a data input.
  set flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
  set enables [get_pins -of_objects $flops -filter "name == SE"]
  if {![llength $flops] || [llength $enables] != [llength $flops]} {
    give_up "shift: [llength $flops] scan flops with [llength $enables] SE pins"
  }
  set_case_analysis 1 $enables
  set_false_path -from [get_ports {test_mode scan_en}]
  figure shift_held_enables [llength $enables]
  note "flat timing: test mode held at the test-mux pins, scan enable at [llength $enables] scan flops' SE pins, no path from the test_mode and scan_en ports"
}

# Carry each partition's clocks, case analysis and exceptions onto its
# instance. The top's constraints see the partition only at its pins, and a
# flat netlist has no Liberty view to hold them. In shift, test mode stays
# held at the test-mux pins as above, not at the partition's ports.
source [file join [file dirname [info script]] partition_constraints.tcl]
set held_ports [expr {$mode eq "scan_shift" ? {test_mode scan_en} : {}}]
foreach n $channels {
  if {[catch {partition::read $channel_sdc_dir/$mode.sdc u_ch$n $held_ports} message]} {
    give_up $message
  }
}
if {[catch partition::apply message]} {
  give_up $message
}
foreach line $partition::records {
  note "flat timing: $line"
}
dict for {command count} $partition::left {
  note "flat timing: $count $command commands of the partition left to the top's constraints"
}
figure partition_constraints_applied [llength $partition::pending]
if {![llength $partition::pending]} {
  give_up "the partition's constraints gave nothing to apply"
}
progress "carried the partition's constraints onto [llength $channels] instances"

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

# Find where launch and capture clock paths part
proc clock_split {path check} {
  set data [lreverse [lmap pin [[$path path] pins] {get_full_name $pin}]]
  set start [get_full_name [get_property $path startpoint]]
  set launch [lrange $data 0 [expr {[lsearch -exact $data $start] - 1}]]
  set capture [lreverse [lmap pin [[$path target_clk_path] pins] {get_full_name $pin}]]
  if {![llength $launch] || ![llength $capture]} {
    return "no clock path on one side"
  }
  set shared 0
  while {$shared < [llength $launch] && $shared < [llength $capture]
         && [lindex $launch $shared] eq [lindex $capture $shared]} {
    incr shared
  }
  set parted [expr {$shared ? [lindex $launch [expr {$shared - 1}]] : "the clock sources"}]
  set cells {}
  foreach side [list $launch $capture] {
    set count 0
    foreach name [lrange $side $shared end] {
      if {[get_property [get_pins $name] direction] eq "output"} {
        incr count
      }
    }
    lappend cells $count
  }
  set sides [expr {$check eq "setup" ? {max min} : {min max}}]
  set latency {}
  foreach pin [list [lindex $launch end] [lindex $capture end]] clock [list [launch_of $path] [clock_of $path]] \
      side $sides {
    set found [pin_latencies [get_pins $pin]]
    lappend latency [expr {[dict exists $found $clock $side] ? [format %.1f [dict get $found $clock $side]] : "-"}]
  }
  return [format "parted after %s, %d launch and %d capture cells apart, clock %s and %s ps" $parted \
    {*}$cells {*}$latency]
}

# Count the misses of every judged figure
set misses 0
proc verdict {line} {
  global misses figures
  if {[string match MISS* $line]} {
    incr misses
  }
  note $line
  puts $figures $line
}

# Report slack per capture clock
proc value_of {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}
proc clock_of {path} {
  set clock [get_property $path endpoint_clock]
  if {$clock eq "" || $clock eq "NULL"} {
    return unclocked
  }
  return [get_name $clock]
}
proc launch_of {path} {
  set clock [get_property $path startpoint_clock]
  if {$clock eq "" || $clock eq "NULL"} {
    return unclocked
  }
  return [get_name $clock]
}
foreach {check delay} {setup max hold min} {
  set worst [dict create]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set clock [clock_of $path]
    set slack [get_property $path slack]
    if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
      dict set worst $clock $slack
    }
  }
  set tns [dict create]
  set count [dict create]
  set pairs [dict create]
  set violations 0
  foreach path [find_timing_paths -path_delay $delay -group_path_count 10000000 \
      -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$slack >= 0} {
      continue
    }
    set clock [clock_of $path]
    if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
      dict set worst $clock $slack
    }
    dict set tns $clock [expr {[value_of $tns $clock 0.0] + $slack}]
    dict incr count $clock
    dict incr pairs "[launch_of $path] -> $clock"
    incr violations
  }
  note ""
  note [format "%-5s %-10s %10s %12s %9s" $check clock "WNS ps" "TNS ps" endpoints]
  foreach clock [lsort [dict keys $worst]] {
    set wns [dict get $worst $clock]
    note [format "%-5s %-10s %10.1f %12.1f %9d" $check $clock $wns [value_of $tns $clock 0.0] \
      [value_of $count $clock 0]]
    figure ${check}_wns_ps $clock [format %.1f $wns]
    figure ${check}_tns_ps $clock [format %.1f [value_of $tns $clock 0.0]]
  }
  figure ${check}_violating_endpoints $violations

  # Judge the WNS of every capture clock in every mode and corner. Scan shift
  # is judged as well, because the block must time in all three modes.
  if {![dict size $worst]} {
    give_up "no $check path is timed in $mode at $corner"
  }
  foreach clock [lsort [dict keys $worst]] {
    set wns [dict get $worst $clock]
    verdict [format "%s %s_wns %s %.1f ps, limit at least 0 ps" [expr {$wns >= 0 ? "PASS" : "MISS"}] \
      $check $clock $wns]
  }

  # Report the clocks without a common period once only.
  suppress_msg 1010
  dict for {pair number} $pairs {
    note [format "%-5s violating endpoints %-26s %d" $check $pair $number]
  }

  # List the ten worst paths
  set worst_paths {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    lappend worst_paths [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [launch_of $path] [clock_of $path] $path]
  }
  note "$check, ten worst paths (slack ps, launch -> capture, startpoint -> endpoint, clock paths):"
  foreach entry [lrange [lsort -real -index 0 $worst_paths] 0 9] {
    lassign $entry slack from to launch capture path
    note [format "  %9.1f  %s -> %s  %s -> %s" $slack $launch $capture $from $to]
    if {[catch {clock_split $path $check} split]} {
      set split "clock paths not traced: $split"
    }
    note "             $split"
  }
}
progress "reported slack"

# Sort the register clock pins by clock and region. The rate mux's own flops
# run on the raw clocks ahead of the mux and are listed apart.
set latencies [dict create]
set unclocked [dict create]
set macro_pins 0
foreach pin [sta::all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} {
    incr macro_pins
    continue
  }
  set region top
  regexp {^(u_ch\d)/} $name -> region
  if {[string match *u_clkroot* $name]} {
    append region /rate_mux
  }
  set found [pin_latencies $pin]
  if {![dict size $found]} {
    dict incr unclocked $region
    continue
  }
  dict for {clock sides} $found {
    if {[dict exists $sides min] && [dict exists $sides max]} {
      dict lappend latencies [list $clock $region] [list [dict get $sides min] [dict get $sides max]]
    }
  }
}
progress "measured clock latency at the register clock pins"

# Tabulate the latency, with skew as the spread of the late latency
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
  set count [llength $entries]
  return [list $count $early_min $late_min $late_max [expr {$sum / $count}] [expr {$late_max - $late_min}] \
    [expr {$late_max - $early_min}]]
}
note ""
note "Clock latency at register clock pins (ps). Skew is the late maximum less the late minimum,"
note "skew_ocv the late maximum less the early minimum, as report_clock_latency gives it."
note [format "%-10s %-18s %7s %9s %9s %9s %9s %8s %8s" clock region registers early_min late_min late_max \
  late_mean skew skew_ocv]
set judged [dict create]
set clocks [lsort -unique [lmap key [dict keys $latencies] {lindex $key 0}]]
foreach clock $clocks {
  set all {}
  set behind_mux {}
  set rows {}
  foreach key [lsort [dict keys $latencies [list $clock *]]] {
    set region [lindex $key 1]
    set entries [dict get $latencies $key]
    lappend all {*}$entries
    if {![string match */rate_mux $region]} {
      lappend behind_mux {*}$entries
    }
    lappend rows $region $entries
  }
  foreach {region entries} [list all $all {*}$rows] {
    lassign [summarize $entries] count early_min late_min late_max late_mean skew skew_ocv
    note [format "%-10s %-18s %7d %9.1f %9.1f %9.1f %9.1f %8.1f %8.1f" $clock $region $count \
      $early_min $late_min $late_max $late_mean $skew $skew_ocv]
    figure latency $clock $region registers $count early_min [format %.1f $early_min] \
      late_min [format %.1f $late_min] late_max [format %.1f $late_max] late_mean [format %.1f $late_mean] \
      skew [format %.1f $skew] skew_ocv [format %.1f $skew_ocv]
  }
  if {[llength $behind_mux]} {
    dict set judged $clock [summarize $behind_mux]
  }
}
dict for {region count} $unclocked {
  note "flat timing: $count register clock pins in $region see no clock"
}
figure unclocked_registers [tcl::mathop::+ 0 {*}[dict values $unclocked]]
figure sram_clock_pins_not_counted $macro_pins

# Judge the clock limits at the corner of record
set judging [expr {$mode ne "scan_shift" && $corner eq "SS"}]
proc judge {name clock value limit} {
  global judging
  figure ${name}_ps $clock [format %.1f $value]
  if {$judging} {
    verdict [format "%s %s %s %.1f ps, limit under %s ps" [expr {$value < $limit ? "PASS" : "MISS"}] \
      $name $clock $value $limit]
  }
}
note ""
if {$mode eq "scan_shift"} {
  note "flat timing: the clock limits concern the functional clocks and are not judged in scan_shift"
} else {
  if {!$judging} {
    note "flat timing: the clock limits hold at SS, so the figures at $corner are not judged"
  }
  set word_prefix [expr {$mode eq "high_rate" ? "WCLK_F" : "WCLK_H"}]
  foreach clock [list {*}[lmap n $channels {string cat $word_prefix $n}] CORE_CLK] {
    set kind [expr {$clock eq "CORE_CLK" ? "core" : "word"}]
    if {![dict exists $judged $clock]} {
      verdict "MISS ${kind}_clock $clock reaches no register behind its mux"
      continue
    }
    lassign [dict get $judged $clock] count early_min late_min late_max late_mean skew skew_ocv
    figure ${kind}_clock_skew_ocv_ps $clock [format %.1f $skew_ocv]
    judge ${kind}_clock_insertion $clock $late_max [dict get $limits ${kind}_insertion]
    judge ${kind}_clock_skew $clock $skew [dict get $limits ${kind}_skew]
  }
}
figure misses $misses

# Write full reports of the worst setup and hold paths
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 > $out_dir/worst_paths.rpt
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 >> $out_dir/worst_paths.rpt
progress "wrote $out_dir/worst_paths.rpt"

close $figures
note "FLAT TIMING: $misses miss(es)"
close $report
if {$misses} {
  exit 2
}
exit 0
