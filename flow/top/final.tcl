# Top-level fill and final database

source [file join [file dirname [info script]] setup.tcl]
top_load $top_dir/5_fix.odb

# Fill the empty sites with fillers only, because decaps added after
# routing can break spacing to the wires
filler_placement {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
global_connect
top_check_supply
if {[catch {check_placement -verbose} message]} {
  error "top: check_placement failed after fill: $message"
}

# Stop on open nets, and count the routing violations of the last detailed
# route, the fix round's
if {![design_is_routed]} { error "top: the design has unrouted nets" }
set drc_file $top_dir/reports/5_fix_drc.rpt
if {![file exists $drc_file]} {
  error "top: $drc_file is missing"
}
set handle [open $drc_file]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
set file [open $top_dir/reports/6_final.rpt w]
puts $file "routing violations $violations"
close $file
puts "top: $violations routing violations in $drc_file"

# Rename inner nets that carry a port's name, such as the constant net that
# synthesis named after a tied scan output. Written out, they would join the
# port in the netlist.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    puts "final: net [$net getName] renamed [$net getName]_inner"
    $net rename "[$net getName]_inner"
  }
}

write_db $top_dir/6_final.odb
write_def $top_dir/6_final.def
write_verilog $top_dir/6_final.v
write_verilog -include_pwr_gnd $top_dir/6_final_pg.v
puts "top: wrote 6_final.odb, .def and .v"

# Parasitics for flat timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $top_dir/6_final.spef
puts "top: wrote $top_dir/6_final.spef"
