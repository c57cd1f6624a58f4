# Layout metrics of one level

proc give_up {message} {
  puts "ERROR layout metrics: $message"
  exit 1
}

foreach variable {METRICS_DB METRICS_LEVEL METRICS_OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    give_up "$variable is not set"
  }
}
set level $::env(METRICS_LEVEL)
if {$level ni {channel top}} {
  give_up "METRICS_LEVEL is '$level', expected channel or top"
}

# Set the level's limits, with overrides for trials
set limits [dict create utilization [expr {$level eq "channel" ? 0.58 : 0.52}] slvt_share 0.25]
foreach {key variable} {utilization METRICS_UTILIZATION_LIMIT slvt_share METRICS_SLVT_LIMIT} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    if {![string is double -strict $::env($variable)]} {
      give_up "$variable is '$::env($variable)', not a number"
    }
    dict set limits $key $::env($variable)
    puts "layout metrics: $key limit set to $::env($variable) by $variable"
  }
}

# List the physical views as the level's flow reads them
set kit $::env(FLOW_HOME)/platforms/asap7
set lefs [list $kit/lef/asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
  lappend lefs $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
if {$level eq "top"} {
  foreach sram {fakeram7_64x256 fakeram7_128x64 fakeram_256x64} {
    lappend lefs $kit/lef/$sram.lef
  }
  set channel_lef build/dqrx_channel/dqrx_channel.lef
  if {[info exists ::env(METRICS_CHANNEL_LEF)]} {
    set channel_lef $::env(METRICS_CHANNEL_LEF)
  }
  lappend lefs $channel_lef
}
foreach file [list {*}$lefs $::env(METRICS_DB)] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}

# Read the LEFs into a reference database. read_db brings its own tech and
# masters and drops whatever was read before it, so the LEFs serve to check
# that the database holds the same masters as the files.
set reference [odb::dbDatabase_create]
foreach file $lefs {
  if {[catch {odb::read_lef $reference $file} message]} {
    give_up "reading $file failed: $message"
  }
}
set reference_masters [dict create]
foreach lib [$reference getLibs] {
  foreach master [$lib getMasters] {
    dict set reference_masters [$master getName] [list [$master getWidth] [$master getHeight]]
  }
}

if {[catch {read_db $::env(METRICS_DB)} message]} {
  give_up "reading $::env(METRICS_DB) failed: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "$::env(METRICS_DB) holds no block"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "layout metrics: $level, [$block getName] from $::env(METRICS_DB)"

# Sort instances into standard cells, physical-only cells and macros
set physical_types {CORE_SPACER CORE_WELLTAP}
set physical_names {DECAP* FILLER* TAPCELL*}
set counts [dict create standard 0 physical 0 macro 0 other 0]
set areas [dict create standard 0.0 physical 0.0 sram 0.0 partition 0.0 macro 0.0]
set excluded [dict create]
set vt_counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
set vt_areas [dict create LVT 0.0 RVT 0.0 SLVT 0.0 other 0.0]
set macros [dict create]
set unknown [dict create]
set mismatched [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  if {![dict exists $reference_masters $name]} {
    dict set unknown $name 1
  } elseif {[dict get $reference_masters $name] ne [list [$master getWidth] [$master getHeight]]} {
    dict set mismatched $name [dict get $reference_masters $name]
  }
  if {[$master isBlock]} {
    dict incr counts macro
    dict incr macros $name
    set kind [expr {$name eq "dqrx_channel" ? "partition" : "sram"}]
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    dict set areas macro [expr {[dict get $areas macro] + $area}]
    continue
  }
  if {![$master isCore]} {
    dict incr counts other
    continue
  }
  set physical [expr {[$master getType] in $physical_types}]
  foreach pattern $physical_names {
    if {[string match $pattern $name]} {
      set physical 1
    }
  }
  if {$physical} {
    dict incr counts physical
    dict set areas physical [expr {[dict get $areas physical] + $area}]
    dict incr excluded $name
    continue
  }
  dict incr counts standard
  dict set areas standard [expr {[dict get $areas standard] + $area}]
  switch -regexp -- $name {
    {_ASAP7_75t_L$} { set vt LVT }
    {_ASAP7_75t_R$} { set vt RVT }
    {_ASAP7_75t_SL$} { set vt SLVT }
    default { set vt other }
  }
  dict incr vt_counts $vt
  dict set vt_areas $vt [expr {[dict get $vt_areas $vt] + $area}]
}

set core [$block getCoreArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set core_area [expr {$core_width * $core_height}]
if {$core_area <= 0.0} {
  give_up "the block has no core area"
}
if {[dict get $counts standard] == 0} {
  give_up "the block has no standard cells"
}
if {$level eq "top" && ![dict exists $macros dqrx_channel]} {
  give_up "the top holds no dqrx_channel instance"
}

# Utilization as the specification's floorplan defines it. A partition counts
# its standard cells against its core. The top counts its standard cells, the
# SRAMs and the partitions against its whole core.
set standard_area [dict get $areas standard]
set macro_area [dict get $areas macro]
if {$level eq "channel"} {
  set utilization [expr {$standard_area / $core_area}]
} else {
  set utilization [expr {($standard_area + $macro_area) / $core_area}]
}
set free_core [expr {$core_area - $macro_area}]
set slvt_share [expr {double([dict get $vt_counts SLVT]) / [dict get $counts standard]}]

# Collect the key value lines
set lines {}
proc record {key value} {
  global lines
  lappend lines [list $key $value]
}
record level $level
record database [file normalize $::env(METRICS_DB)]
record block [$block getName]
record instances [llength [$block getInsts]]
record standard_cells [dict get $counts standard]
record physical_cells [dict get $counts physical]
record macros [dict get $counts macro]
record other_cells [dict get $counts other]
record excluded_masters [join [lmap {name count} $excluded {format %s:%d $name $count}] ,]
record standard_area_um2 [format %.2f $standard_area]
record standard_area_with_physical_um2 [format %.2f [expr {$standard_area + [dict get $areas physical]}]]
record physical_area_um2 [format %.2f [dict get $areas physical]]
dict for {name count} $macros {
  record macro_$name $count
}
record sram_area_um2 [format %.2f [dict get $areas sram]]
record partition_area_um2 [format %.2f [dict get $areas partition]]
record macro_area_um2 [format %.2f $macro_area]
record core_width_um [format %.3f $core_width]
record core_height_um [format %.3f $core_height]
record core_area_um2 [format %.2f $core_area]
record utilization [format %.4f $utilization]
record utilization_with_physical [format %.4f [expr {$level eq "channel" \
  ? ($standard_area + [dict get $areas physical]) / $core_area \
  : ($standard_area + [dict get $areas physical] + $macro_area) / $core_area}]]
if {$level eq "top"} {
  record utilization_of_free_core [format %.4f [expr {$standard_area / $free_core}]]
}
record utilization_limit [dict get $limits utilization]
foreach vt {LVT RVT SLVT other} {
  record cells_$vt [dict get $vt_counts $vt]
}
foreach vt {LVT RVT SLVT} {
  record area_share_$vt [format %.4f [expr {[dict get $vt_areas $vt] / $standard_area}]]
}
record slvt_share [format %.4f $slvt_share]
record slvt_limit [dict get $limits slvt_share]

# Check masters against the LEFs
record masters_not_in_lefs [llength [dict keys $unknown]]
record masters_differing_from_lefs [llength [dict keys $mismatched]]
foreach name [dict keys $unknown] {
  puts "WARNING layout metrics: master $name is in the database but in none of the LEFs read"
}
dict for {name size} $mismatched {
  set master [[ord::get_db] findMaster $name]
  puts [format "WARNING layout metrics: %s is %.3f x %.3f um in the database and %.3f x %.3f um in its LEF" \
    $name [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}] \
    [expr {[lindex $size 0] / $dbu}] [expr {[lindex $size 1] / $dbu}]]
}

# Judge the limits
set misses 0
set verdicts {}
proc judge {name value limit detail} {
  global misses verdicts
  if {$value <= $limit} {
    set verdict PASS
  } else {
    set verdict MISS
    incr misses
  }
  record ${name}_verdict $verdict
  lappend verdicts [format "%-4s %s %.2f%% against at most %.2f%% (%s)" $verdict $name \
    [expr {100 * $value}] [expr {100 * $limit}] $detail]
}
judge utilization $utilization [dict get $limits utilization] \
  [expr {$level eq "channel" ? "standard cells over core" : "standard cells, SRAMs and partitions over core"}]
judge slvt_share $slvt_share [dict get $limits slvt_share] \
  "[dict get $vt_counts SLVT] of [dict get $counts standard] standard cells"
record misses $misses

# Write the figures
file mkdir [file dirname $::env(METRICS_OUT)]
set file [open $::env(METRICS_OUT) w]
foreach line $lines {
  puts $file [join $line " "]
  puts [format "  %-34s %s" {*}$line]
}
close $file
puts "layout metrics: wrote $::env(METRICS_OUT)"
puts [join $verdicts "\n"]
puts "LAYOUT METRICS: $misses miss(es)"
if {$misses > 0} {
  exit 2
}
exit 0
