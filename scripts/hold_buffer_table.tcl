# Hold buffers by launch and capture group

proc give_up {message} {
  puts "ERROR hold buffer table: $message"
  exit 1
}

foreach variable {HOLD_DB HOLD_LEVEL} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    give_up "$variable is not set"
  }
}
set db $::env(HOLD_DB)
set level $::env(HOLD_LEVEL)
if {$level ni {channel top}} {
  give_up "HOLD_LEVEL is '$level', expected channel or top"
}
if {![file readable $db]} {
  give_up "cannot read $db"
}

# Name hierarchy: the partition keeps '/', the top's flat netlist uses '.'
set separator [expr {$level eq "channel" ? "/" : "."}]

# Name patterns of the inserted hold buffers, on the last name component.
# repair_timing -hold names its buffers holdN (after the tree, in shift and
# at global route, at both levels), and the ECO names its delay cells
# eco_holdN through insert_buffer -buffer_name.
set patterns {repair {^hold[0-9]+$} eco {^eco_hold[0-9]+$}}

# A delay cell, or a buffer whose name holds "hold" and ends in a number,
# that none of the patterns takes is unclassified and stops the table.
proc is_buffer {master} {
  regexp {^(BUF|HB|DLY)} [$master getName]
}
proc is_register {master} {
  regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} [$master getName]
}

proc leaf_name {name} {
  global separator
  # Split only on an unescaped separator, since tree buffers carry net names.
  set parts [regexp -all -inline [format {(?:[^\\%s]|\\.)+} $separator] $name]
  return [lindex $parts end]
}

proc unit_of {name} {
  global separator
  set parts [regexp -all -inline [format {(?:[^\\%s]|\\.)+} $separator] $name]
  if {[llength $parts] < 2} {
    return "(top level)"
  }
  return [lindex $parts 0]
}

proc port_base {name} {
  regsub {\[[0-9]+\]$} $name {} base
  return $base
}

puts "hold buffer table: reading $db"
read_db $db
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "$db holds no block"
}

# Find the hold buffers by name
set buffers {}
set counts [dict create repair 0 eco 0]
set unclassified {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set leaf [leaf_name [$inst getName]]
  set kind ""
  foreach {name pattern} $patterns {
    if {[regexp $pattern $leaf]} {
      set kind $name
      break
    }
  }
  if {$kind ne ""} {
    if {![is_buffer $master]} {
      lappend unclassified "[$inst getName] ([$master getName], not a buffer)"
      continue
    }
    lappend buffers [list $inst $kind]
    dict incr counts $kind
  } elseif {[regexp {^(HB|DLY)} [$master getName]] ||
      ([is_buffer $master] && [regexp -nocase {hold.*[0-9]$} $leaf])} {
    lappend unclassified "[$inst getName] ([$master getName])"
  }
}
if {[llength $unclassified]} {
  give_up "[llength $unclassified] delay cells or hold-like buffers fit no pattern, first: [lindex $unclassified 0]"
}
if {![llength $buffers]} {
  give_up "$db holds no hold buffer (patterns: [dict values $patterns])"
}
puts "hold buffer table: [llength $buffers] hold buffers, [dict get $counts repair] from repair_timing, [dict get $counts eco] from the ECO"

# Walk back through buffers to the driving register, gate, macro or port
proc launch_group {inst} {
  set net [[$inst findITerm A] getNet]
  for {set depth 0} {$depth < 200} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      if {[llength $ports] == 0} {
        return ""
      }
      return "port [port_base [[lindex $ports 0] getName]]"
    }
    set source [$driver getInst]
    set master [$source getMaster]
    if {[is_buffer $master]} {
      set net [[$source findITerm A] getNet]
      continue
    }
    set unit [unit_of [$source getName]]
    if {[$master getType] eq "BLOCK"} {
      if {[$master getName] eq "dqrx_channel"} {
        return "[$source getName] (partition)"
      }
      return "$unit (macro)"
    }
    if {[is_register $master]} {
      return $unit
    }
    return "$unit (logic)"
  }
  return ""
}

# Walk forward through buffers to the sink pins, each as unit and pin kind
proc capture_groups {inst} {
  set groups {}
  set nets [list [[$inst findITerm Y] getNet]]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach port [$net getBTerms] {
      lappend groups [list "port [port_base [$port getName]]" port]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      set master [$sink getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_buffer $master]} {
        lappend nets [[$sink findITerm Y] getNet]
        continue
      }
      if {[$master getType] eq "BLOCK"} {
        if {[$master getName] eq "dqrx_channel"} {
          lappend groups [list "[$sink getName] (partition)" [expr {[port_base $pin] eq "scan_in" ? "SI" : "pin"}]]
        } else {
          lappend groups [list "[unit_of [$sink getName]] (macro)" pin]
        }
        continue
      }
      set unit [unit_of [$sink getName]]
      if {![is_register $master]} {
        lappend groups [list "$unit (logic)" other]
      } elseif {$pin eq "SI"} {
        lappend groups [list $unit SI]
      } elseif {$pin eq "D"} {
        lappend groups [list $unit D]
      } else {
        lappend groups [list $unit other]
      }
    }
  }
  return [lsort -unique $groups]
}

# Group every hold buffer. A buffer whose sinks fall in several groups is
# counted once, under the first of them, and the number of such buffers is
# printed.
set table [dict create]
set shared 0
set broken {}
foreach entry $buffers {
  lassign $entry inst kind
  set launch [launch_group $inst]
  set captures [capture_groups $inst]
  if {$launch eq "" || ![llength $captures]} {
    lappend broken [$inst getName]
    continue
  }
  if {[llength $captures] > 1} {
    incr shared
  }
  lassign [lindex $captures 0] capture pin
  set key [list $launch $capture $pin]
  if {![dict exists $table $key]} {
    dict set table $key {repair 0 eco 0}
  }
  dict set table $key $kind [expr {[dict get $table $key $kind] + 1}]
}
if {[llength $broken]} {
  give_up "[llength $broken] hold buffers lead to no driver or no sink, first: [lindex $broken 0]"
}

# Print the table, largest groups first
set rows {}
dict for {key value} $table {
  lappend rows [list {*}$key [dict get $value repair] [dict get $value eco] \
    [expr {[dict get $value repair] + [dict get $value eco]}]]
}
set lines [list [format "%-28s %-28s %-5s %7s %5s %7s" launch capture pin repair eco total]]
set pin_totals [dict create]
foreach row [lsort -integer -decreasing -index 5 [lsort -index 0 $rows]] {
  lappend lines [format "%-28s %-28s %-5s %7d %5d %7d" {*}$row]
  dict incr pin_totals [lindex $row 2] [lindex $row 5]
}
lappend lines ""
dict for {pin count} $pin_totals {
  lappend lines [format "capture pin %-5s %7d" $pin $count]
}
lappend lines "buffers with sinks in several groups (counted under the first): $shared"
lappend lines "FIGURE hold_buffers [llength $buffers]"
foreach line $lines {
  puts $line
}
if {[info exists ::env(HOLD_OUT)] && $::env(HOLD_OUT) ne ""} {
  file mkdir [file dirname $::env(HOLD_OUT)]
  set file [open $::env(HOLD_OUT) w]
  puts $file "hold buffers in $db"
  puts $file [join $lines "\n"]
  close $file
  puts "hold buffer table: wrote $::env(HOLD_OUT)"
}
