# Channel floorplan and scan targets

set settings_file flow/channel/settings.tcl

# Core
set target_utilization 0.58
# Floor on the placed utilization, which catches a core sized far too large.
# It sits well below the target, because placement comes before the clock
# trees and hold buffers.
set utilization_floor 0.46
set target_aspect 2.0
set aspect_tolerance 0.02

# Pin sides and layers
# A port takes the last side whose pattern it matches
set side_ports {
  south {phy_sample* phy_code* phy_valid wclk_f wclk_h scan_clk rst_wclk_n}
  west {scan_in* scan_out* scan_en test_mode}
  north {atom_data* atom_valid ctl_* sts_* core_clk rst_core_n {scan_in\[7\]} {scan_out\[7\]}}
}
set side_layers {south {M5 M3} north {M5 M3} west {M4}}
set main_pin_layer M5

# DQ slices: each bus in equal slices, in bit order along its edge
set slice_count 8
set slice_buses {phy_sample phy_code atom_data}
set centre_ports {wclk_f wclk_h core_clk scan_clk rst_wclk_n rst_core_n}
set centre_window 10.0

# Keep-outs: the word-clock root's fence at the south centre and the core-clock
# mux's at the north centre, each holding its cells alone (regular expressions)
set fences {
  clock_root {^u_clkroot/(?!u_(scan|func|test)_c/)}
  core_root {^u_clkroot/u_(scan|func|test)_c/}
}

# Macros and their allowed orientations
set macro_count 0
set macro_orientations {R0 MY}

# Scan
set chain_ports {0 1 2 3 4 5 6 7}
set chain_domains {word word word word word word word core}
set word_clock_root u_clkroot/u_test_w/u_nand
set core_clock_root u_clkroot/u_test_c/u_nand
set synchronizer_first_stage {/meta[^/]*$}
set scan_masters SDFH*
set plain_flops DFFHQN*

# Routing
set top_layer M6
