# Partition constraints on a flat netlist

# Each instance reads the partition's constraint file in an interpreter of its
# own, whose SDC commands look up every object under the instance name and
# collect the partition's clocks, case analysis and timing exceptions. A
# partition port becomes the instance's hierarchical pin, and a partition
# clock the top clock that reaches the port. Port budgets, loads, drivers,
# uncertainty and derating stay with the top's constraints.
namespace eval partition {
  variable instance
  variable prefix
  variable held_ports {}
  variable clock_map
  variable port_pins [dict create]
  variable owners [dict create]
  variable pending {}
  variable records {}
  variable left {}
  variable kept_commands {set_input_delay set_output_delay set_load set_driving_cell set_input_transition
    set_clock_uncertainty set_timing_derate set_max_transition set_max_capacitance set_max_fanout
    set_clock_latency set_clock_transition}
  variable exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path}
}

proc partition::fail {message} {
  variable instance
  error "partition constraints for $instance: $message"
}

# Name objects for the record
proc partition::describe {objects} {
  variable port_pins
  set names {}
  foreach object $objects {
    if {[string match *_p_Clock $object]} {
      lappend names [get_name $object]
    } elseif {[dict exists $port_pins $object]} {
      lappend names "port [get_full_name $object]"
    } else {
      lappend names [get_full_name $object]
    }
  }
  return [join $names ", "]
}

proc partition::describe_args {arguments} {
  set words {}
  foreach word $arguments {
    if {[regexp {^_[0-9a-f]+_p_[A-Za-z]+$} [lindex $word 0]]} {
      lappend words "{[describe $word]}"
    } else {
      lappend words $word
    }
  }
  return [join $words " "]
}

# Look up objects under the instance
proc partition::find {kind patterns} {
  variable prefix
  variable port_pins
  set found {}
  foreach pattern $patterns {
    set name $prefix/$pattern
    switch $kind {
      port {
        set objects [get_pins -quiet $name]
        foreach object $objects {
          if {![get_property $object is_hierarchical]} {
            fail "port $pattern matches $name, which is no pin of the instance"
          }
          dict set port_pins $object 1
        }
      }
      pin { set objects [get_pins -quiet $name] }
      cell { set objects [get_cells -quiet $name] }
      net { set objects [get_nets -quiet $name] }
    }
    if {![llength $objects]} {
      fail "no $kind matches $name"
    }
    lappend found {*}$objects
  }
  return $found
}

proc partition::query {kind args} {
  set patterns {}
  foreach word $args {
    switch -glob -- $word {
      -quiet {}
      -* { fail "get_${kind}s $word is not supported" }
      default { lappend patterns {*}$word }
    }
  }
  return [find $kind $patterns]
}

proc partition::get_clocks {args} {
  variable clock_map
  set found {}
  foreach pattern [lsearch -all -inline -not -glob $args -*] {
    foreach word $pattern {
      set matched 0
      dict for {name clocks} $clock_map {
        if {[string match $word $name]} {
          if {![llength $clocks]} {
            fail "clock $name reaches the instance from no top clock"
          }
          lappend found {*}$clocks
          set matched 1
        }
      }
      if {!$matched} {
        fail "no partition clock matches $word"
      }
    }
  }
  return [lsort -unique $found]
}

proc partition::all_clocks {} {
  variable clock_map
  return [lsort -unique [concat {*}[dict values $clock_map]]]
}

proc partition::all_ports {direction} {
  variable prefix
  variable port_pins
  set found {}
  foreach pin [get_pins -of_objects [get_cells $prefix]] {
    if {[get_property $pin direction] eq $direction} {
      dict set port_pins $pin 1
      lappend found $pin
    }
  }
  return $found
}

# Top clocks at the leaf pins that a partition port drives
proc partition::clocks_at_port {pin} {
  set net [get_nets -quiet [get_full_name $pin]]
  if {![llength $net]} {
    fail "[get_full_name $pin] has no net inside the instance"
  }
  set clocks {}
  foreach load [get_pins -of_objects $net] {
    if {![get_property $load is_hierarchical]} {
      lappend clocks {*}[get_property $load clocks]
    }
  }
  return [lsort -unique $clocks]
}

# Map the partition's clocks
proc partition::create_clock {args} {
  variable clock_map
  variable owners
  variable port_pins
  variable records
  variable instance
  set name ""
  set sources {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -name { set name [lindex $args [incr i]] }
      -period - -waveform { incr i }
      -add {}
      default { lappend sources {*}$word }
    }
  }
  if {$name eq "" || ![llength $sources]} {
    fail "create_clock needs -name and a source: $args"
  }
  set clocks {}
  foreach source $sources {
    if {![dict exists $port_pins $source]} {
      fail "clock $name has its source on [get_full_name $source] inside the partition; create it with create_generated_clock"
    }
    lappend clocks {*}[clocks_at_port $source]
  }
  dict set clock_map $name [lsort -unique $clocks]
  foreach clock $clocks {
    dict lappend owners $clock $instance
  }
  lappend records "$instance: clock $name is [expr {[llength $clocks] ? [describe $clocks] : {no top clock}}]"
}

# Create generated clocks on partition pins under the instance's name
proc partition::create_generated_clock {args} {
  variable clock_map
  variable owners
  variable instance
  variable records
  set name ""
  set options {}
  set targets {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -name { set name [lindex $args [incr i]] }
      -master_clock {
        set master [get_clocks [lindex $args [incr i]]]
        if {[llength $master] != 1} {
          fail "master clock of $name maps to [llength $master] top clocks"
        }
        lappend options -master_clock $master
      }
      -source - -divide_by - -multiply_by - -duty_cycle - -edges - -edge_shift {
        lappend options $word [lindex $args [incr i]]
      }
      -invert - -combinational - -add {
        lappend options $word
      }
      default { lappend targets {*}$word }
    }
  }
  if {$name eq "" || ![llength $targets]} {
    fail "create_generated_clock needs -name and a target pin: $args"
  }
  set flat_name $instance/$name
  ::create_generated_clock -name $flat_name {*}$options $targets
  set clock [::get_clocks $flat_name]
  ::set_propagated_clock $clock
  dict set clock_map $name $clock
  dict lappend owners $clock $instance
  lappend records "$instance: create_generated_clock -name $flat_name [describe_args $options] {[describe $targets]}"
}

# Hold pins as the partition does
proc partition::set_case_analysis {value objects} {
  variable port_pins
  variable held_ports
  variable pending
  variable records
  variable instance
  variable prefix
  set kept {}
  foreach object $objects {
    set name [get_full_name $object]
    if {[dict exists $port_pins $object] && [string range $name [string length $prefix/] end] in $held_ports} {
      lappend records "$instance: case analysis $value on port $name left to this script's own for the mode"
      continue
    }
    lappend kept $object
  }
  if {[llength $kept]} {
    lappend pending [list $instance set_case_analysis $value $kept]
  }
}

# Rewrite an exception. A port in -from or -to becomes -through the
# instance's pin, because a flat path starts and ends at registers.
proc partition::exception {command args} {
  variable port_pins
  variable pending
  variable instance
  set head {}
  set from {}
  set to {}
  set throughs {}
  set before {}
  set after {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -from - -rise_from - -fall_from - -to - -rise_to - -fall_to - -through - -rise_through - -fall_through {
        set objects [lindex $args [incr i]]
        set ports {}
        foreach object $objects {
          if {[dict exists $port_pins $object]} {
            lappend ports $object
          }
        }
        if {[llength $ports] && [llength $ports] != [llength $objects]} {
          fail "$command $word mixes ports with other objects"
        }
        set through [regsub {(from|to)$} $word through]
        if {[llength $ports] && $word ne $through} {
          if {[string match *from $word]} {
            lappend before $through $objects
          } else {
            lappend after $through $objects
          }
        } elseif {[string match *through $word]} {
          lappend throughs $word $objects
        } elseif {[string match *from $word]} {
          lappend from $word $objects
        } else {
          lappend to $word $objects
        }
      }
      default { lappend head $word }
    }
  }
  lappend pending [list $instance $command {*}$head {*}$from {*}$before {*}$throughs {*}$after {*}$to]
}

proc partition::set_clock_groups {args} {
  variable pending
  variable instance
  set rewritten {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -name { lappend rewritten -name $instance/[lindex $args [incr i]] }
      -group { lappend rewritten -group [lindex $args [incr i]] }
      default { lappend rewritten $word }
    }
  }
  lappend pending [list $instance set_clock_groups {*}$rewritten]
}

proc partition::set_disable_timing {args} {
  variable pending
  variable instance
  lappend pending [list $instance set_disable_timing {*}$args]
}

# Budgets, loads and margins stay with the top
proc partition::left_to_top {command args} {
  variable left
  dict incr left $command
}

proc partition::source_file {directory file} {
  variable records
  variable instance
  set path [file normalize $file]
  if {[file dirname $path] ne [file normalize $directory]} {
    lappend records "$instance: skipped source $path, which sets the port budgets"
    return
  }
  variable child
  $child eval [list child_source $path]
}

# Read one constraint file for one instance
proc partition::read {file name held} {
  variable instance $name
  variable prefix $name
  variable held_ports $held
  variable clock_map [dict create]
  variable kept_commands
  variable exception_commands
  variable child [interp create]
  foreach kind {port pin cell net} {
    interp alias $child get_${kind}s {} partition::query $kind
  }
  foreach command {get_clocks all_clocks create_clock create_generated_clock set_case_analysis
      set_clock_groups set_disable_timing} {
    interp alias $child $command {} partition::$command
  }
  interp alias $child all_inputs {} partition::all_ports input
  interp alias $child all_outputs {} partition::all_ports output
  foreach command $exception_commands {
    interp alias $child $command {} partition::exception $command
  }
  foreach command $kept_commands {
    interp alias $child $command {} partition::left_to_top $command
  }
  interp alias $child at_mean_arrival {} list
  $child eval {rename source child_source}
  interp alias $child source {} partition::source_file [file dirname $file]
  set failed [catch {$child eval [list child_source $file]} message options]
  interp delete $child
  if {$failed} {
    set where ""
    regexp {\(file "([^"]+)" line (\d+)\)} [dict get $options -errorinfo] -> where line
    error [expr {$where eq "" ? $message : "$message ([file tail $where] line $line)"}]
  }
}

# Apply every instance's constraints once all are read. An exception that
# names only clocks that several instances share would time the top's own
# paths too, so it stops the run.
proc partition::apply {} {
  variable pending
  variable records
  variable owners
  foreach entry $pending {
    set command [lassign $entry instance]
    set objects {}
    foreach word [lrange $command 1 end] {
      if {[regexp {^_[0-9a-f]+_p_[A-Za-z]+$} [lindex $word 0]]} {
        lappend objects {*}$word
      }
    }
    if {[lindex $command 0] ni {set_case_analysis set_disable_timing}} {
      set own 0
      foreach object $objects {
        if {![string match *_p_Clock $object] || [llength [lsort -unique [dict get $owners $object]]] == 1} {
          set own 1
        }
      }
      if {!$own} {
        error "partition constraints for $instance: '[describe_args $command]' names only clocks that other instances share"
      }
    }
    sta::redirect_string_begin
    set failed [catch {::[lindex $command 0] {*}[lrange $command 1 end]} message]
    set log [sta::redirect_string_end]
    if {$failed || [regexp -line {^Warning.*$} $log warning]} {
      error "partition constraints for $instance: '[describe_args $command]' failed: $message $log"
    }
    lappend records "$instance: [describe_args $command]"
  }
}
