# Scan shift in a flow session
#
# OpenSTA passes no rising edge through a clock gate whose enable or test
# enable case analysis holds at 1, so with test_mode and scan_en held at
# their ports, as the scan_shift constraints hold them, every register
# behind a gate goes untimed in the flow, while sign-off times them. On
# build r23 the ECO's shift sessions read so, and the scan_in[33] and
# scan_in[34] hops into two gated chains went unpadded (-112.2 ps at
# SS_shift in sign-off). This holds the two values where they act instead:
# test mode at the scan-clock NAND pins, the scan enable at the SE pin of
# each scan flop and at each partition's scan_en pin. The gates' test
# enable (test_mode | scan_en) is then free, and paths from the two ports,
# constant in shift, are not timed.

proc top_shift_case {} {
  unset_case_analysis [get_ports {test_mode scan_en}]
  set_case_analysis 1 [get_pins u_core_nand_scan.u_nand/B]
  set_case_analysis 0 [get_pins u_core_nand_func.u_nand/B]
  set flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
  if {![llength $flops]} {
    error "top: no scan flop to hold in shift"
  }
  set enables [get_pins -of_objects $flops -filter "name == SE"]
  if {[llength $enables] != [llength $flops]} {
    error "top: [llength $flops] scan flops but [llength $enables] SE pins"
  }
  set_case_analysis 1 $enables
  set partition_enables [get_pins {u_ch0/scan_en u_ch1/scan_en u_ch2/scan_en u_ch3/scan_en}]
  set_case_analysis 1 $partition_enables
  set test_ports [get_ports {test_mode scan_en}]
  set_false_path -from $test_ports
  puts "top: scan shift held at [llength $enables] scan flops' SE pins, the gates' test enable free"
}
