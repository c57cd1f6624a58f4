# Top-level hand-off views

set top_dir $::env(TOP_DIR)
set kit $::env(FLOW_HOME)/platforms/asap7
set view $::env(TOP_VIEW)

# Abstract
if {$view eq "lef"} {
  read_db $top_dir/6_final.odb
  write_abstract_lef -bloat_occupied_layers $top_dir/dqrx_top.lef
  puts "top: wrote $top_dir/dqrx_top.lef"
  exit
}

# Parasitics at one corner, with the kit's single extraction model. The
# rules have no via resistance, which the database must carry.
if {$view eq "spef"} {
  set corner $::env(TOP_CORNER)
  read_db $top_dir/6_final.odb
  foreach cut {V1 V2 V3 V4 V5 V6 V7} {
    if {[[[ord::get_db_tech] findLayer $cut] getResistance] <= 0.0} {
      error "top: $cut has no resistance in 6_final.odb"
    }
  }
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $top_dir/dqrx_top_$corner.spef
  puts "top: wrote $top_dir/dqrx_top_$corner.spef"
  exit
}

# Constraints of one mode as the timer holds them, read as every stage after
# the tree reads them, at the slow and fast corners
if {$view eq "sdc"} {
  source [file join [file dirname [info script]] setup.tcl]
  set sdc $top_dir/dqrx_top_$::env(TOP_MODE).sdc
  top_load $top_dir/6_final.odb
  read_spef $top_dir/6_final.spef
  set ::clock_tree_built 1
  top_read_sdc $::env(TOP_MODE)

  write_sdc -no_timestamp $sdc
  puts "top: wrote $sdc"

  # Stop on a pin that is not a leaf pin of this layout
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set pins 0
  foreach {match names} [regexp -all -inline {get_pins \{([^\}]*)\}} $text] {
    foreach name [regexp -all -inline {\S+} $names] {
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1 || [get_property $pin is_hierarchical]} {
        error "top: $sdc names $name, which is no leaf pin"
      }
      incr pins
    }
  }
  if {[regexp -line {^\s*(source|proc|if|foreach)\s.*$} $text line]} {
    error "top: $sdc holds a Tcl command: $line"
  }
  puts "top: $::env(TOP_MODE) constraints name $pins leaf pins"
  exit
}

# Timing model at one corner, functional or scan shift. Only this corner's
# Liberty is loaded, so the model gets this corner's clock-to-output. The
# names are set first, because the constraints set variables of their own
# (corner among them) at the global level.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
set view_corner $::env(TOP_CORNER)
set model [expr {$view eq "liberty" ? "dqrx_top_$view_corner" : "dqrx_top_shift_$view_corner"}]
set kept $top_dir/reports/views_$model.sdc
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${view_corner}_nldm_$date.lib.gz
  }
  read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${view_corner}_nldm_220123.lib
}
foreach sram {fakeram7_64x256 fakeram7_128x64 fakeram_256x64} {
  read_liberty $kit/lib/NLDM/$sram.lib
}
read_liberty $::env(TOP_VIEW_CHANNEL_LIB)
read_db $top_dir/6_final.odb
read_spef $::env(TOP_VIEW_SPEF)
set ::clock_tree_built 1

# Read the constraints without port drivers, which write_timing_model would
# count into every arc. The functional view also keeps both word clocks at
# the partitions, whose views hold the arcs of both, so that one view serves
# high_rate and low_rate as the partition's does.
set skipped {set_driving_cell}
if {$view eq "liberty"} {
  set mode high_rate
  lappend skipped set_sense
} else {
  set mode scan_shift
}
foreach command $skipped {
  rename ::$command ::views_$command
  proc ::$command {args} {}
}
top_read_sdc $mode
foreach command $skipped {
  rename ::$command {}
  rename ::views_$command ::$command
}

# Hold test mode at the clock-mux pins and not at the ports in shift, as
# the placed report does, because OpenSTA passes no rising edge through a
# clock gate whose test enable is held at 1.
if {$mode eq "scan_shift"} {
  unset_case_analysis [get_ports {test_mode scan_en}]
  set_case_analysis 1 [get_pins u_core_nand_scan.u_nand/B]
  set_case_analysis 0 [get_pins u_core_nand_func.u_nand/B]
}

# Keep the constraints that the model was written with, and stop if a
# driver or a stopped clock came through
file mkdir [file dirname $kept]
write_sdc -no_timestamp $kept
set handle [open $kept]
set text [read $handle]
close $handle
foreach command $skipped {
  if {[regexp -line "^$command\\s.*$" $text line]} {
    error "top: the model's constraints still hold $line"
  }
}

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $model -cell_name dqrx_top $top_dir/$model.lib
puts "top: wrote $top_dir/$model.lib"
