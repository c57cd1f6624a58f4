# Top level, scan shift mode

set mode scan_shift
source [file join [file dirname [info script]] top.tcl]

# No hold check at the functional data input of the top's scan flops in
# shift. The scan enable, held at 1 above, reaches the SE pin of every top
# scan flop through buffers alone, so each flop loads SI and never captures
# D. The kit's Liberty gives each hold check of the scan flop's D pin the
# condition !SE, which the timer does not apply under case analysis, so
# this exception states it. scripts/scan_enable_check.py
# checks the premise on each netlist: every scan flop's SE net leads back to
# the scan_en port through non-inverting buffers only. Setup stays checked,
# and SI keeps its hold check.
#
# Before scan insertion (the synthesized netlist that the early check reads)
# the top has no scan flops and there is nothing to except; the exception is
# then left out rather than given an empty list.
set scan_flop_data [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == D"]
if {[llength $scan_flop_data] > 0} {
  # No hold check at the scan flops' D pins in shift (reason above)
  set_false_path -hold -to $scan_flop_data
}
