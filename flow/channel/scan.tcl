# Scan flop swap

source flow/channel/setup.tcl

read_kit SS
read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]

# Replace every DFFHQN flop by the scan flop of its flavour. The kit's
# SDFHx1 has only QN and scan_replace crashes on ASAP7, and dbInst
# swapMaster refuses a master with more pins, so each flop is created anew
# under its own name, in its own slice group, and its nets are reconnected.
set scan_en_net [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  if {![regexp {^DFFHQNx\d_ASAP7_75t_(\w+)$} [$old_master getName] -> flavour]} {
    continue
  }
  set new_master [[ord::get_db] findMaster [regsub {_L$} $scan_master _$flavour]]
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $new_master $name]
  dict for {term net} $nets {
    [$scan_inst findITerm $term] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}
puts "channel: $swapped flops swapped to scan flops"

# Check that no plain flop is left outside the clock root and reset synchronizers
set left {}
foreach inst [$block getInsts] {
  if {[string match DFFHQ* [[$inst getMaster] getName]]} {
    lappend left [$inst getName]
  }
}
if {[llength $left]} {
  utl::error FLW 720 "[llength $left] flops kept no scan twin, first [lindex $left 0]"
}

save_stage 2_scan
