# Top-level scan flops

source [file join [file dirname [info script]] setup.tcl]
top_load $top_dir/2_floorplan.odb
set block [ord::get_db_block]

# Replace every DFFHQN by the scan flop of its flavour. SDFHx1 has only QN,
# and swapMaster refuses a master with more pins, so each flop is created anew
# under its own name and its nets are reconnected. Flops with an asynchronous
# reset (the reset synchronizer's) have no scan twin and stay as they are.
set scan_en_net [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
  set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $master $name]
  dict for {term net} $nets {
    [$scan_inst findITerm $term] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  incr swapped
}
puts "top: $swapped flops swapped to scan flops"

# Stop on a plain flop that kept no scan twin
set left {}
foreach inst [$block getInsts] {
  if {[string match DFFHQ* [[$inst getMaster] getName]]} { lappend left [$inst getName] }
}
if {[llength $left]} { error "top: [llength $left] flops kept no scan twin, first [lindex $left 0]" }

top_save $top_dir/2_scan.odb
