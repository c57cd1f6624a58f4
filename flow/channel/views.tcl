# Channel hand-off parasitics and constraints

source flow/channel/setup.tcl
set view $::env(CHANNEL_VIEW)

# Parasitics at one corner. The kit's rules hold a single model (index 0),
# so each corner is extracted with it. The rules have no via resistance:
# extraction takes it from the database, where the kit's wire settings put
# it, and a database without it would give vias no resistance.
if {$view eq "spef"} {
  set corner $::env(CHANNEL_CORNER)
  read_db $build_dir/6_final.odb
  foreach cut {V1 V2 V3 V4 V5 V6 V7} {
    if {[[[ord::get_db_tech] findLayer $cut] getResistance] <= 0.0} {
      utl::error FLW 840 "$cut has no resistance in 6_final.odb"
    }
  }
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/${design}_$corner.spef
  puts "channel: wrote $build_dir/${design}_$corner.spef"
  exit
}

# Constraints of one mode as the timer holds them, at the slow and fast
# corners on the extracted parasitics, so that every port budget names its
# reference register
set mode $::env(CHANNEL_MODE)
set sdc $build_dir/${design}_$mode.sdc
read_kit_corners
read_db $build_dir/6_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
set ::clock_tree_built 1

# Hold the clock gates' test enables at 0 while the shift budgets are read,
# as the ECO does, so that the gated registers count into the mean clock
# arrival. The hold is lifted again before the constraints are written.
if {$mode eq "scan_shift"} {
  set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] \
    -filter "lib_pin_name == SE"]
  set_case_analysis 0 $gate_enables
  suppress_message STA 1521
}
read_mode_sdc $mode
if {$mode eq "scan_shift"} {
  unset_case_analysis $gate_enables
  unsuppress_message STA 1521
}

write_sdc -no_timestamp $sdc
puts "channel: wrote $sdc"

# Stop on a pin that is not a leaf pin of this layout
set handle [open $sdc]
set text [read $handle]
close $handle
set pins 0
foreach {match names} [regexp -all -inline {get_pins \{([^\}]*)\}} $text] {
  foreach name [regexp -all -inline {\S+} $names] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [get_property $pin is_hierarchical]} {
      utl::error FLW 841 "$sdc names $name, which is no leaf pin"
    }
    incr pins
  }
}
if {[regexp -line {^\s*(source|proc|if|foreach)\s.*$} $text line]} {
  utl::error FLW 842 "$sdc holds a Tcl command: $line"
}
puts "channel: $mode constraints name $pins leaf pins"
