# Top-level floorplan and scan targets

set settings_file flow/top/settings.tcl
set liberty_corner SS

# Core, macros included in the utilization
set target_utilization 0.52
# Floor on the placed utilization, which catches a core sized far too large.
# It sits well below the target, because placement comes before the clock
# trees and hold buffers.
set utilization_floor 0.40
set target_aspect 3.84
set aspect_tolerance 0.05

# Pin sides and layers
set side_ports {
  south {phy_sample* phy_code* phy_valid* wclk_f* wclk_h* rst_wclk_n*}
  north {rr_data* rr_valid* rr_ready* core_clk}
  west {reg_* scan_in* scan_out* scan_clk scan_en test_mode rst_core_n}
}
set side_layers {south {M5} north {M5} west {M4}}
set main_pin_layer M5

# PHY buses: each channel's sample and code pins in DQ order under its partition
set slice_count 8
set slice_buses {phy_sample0 phy_code0 phy_sample1 phy_code1 phy_sample2 phy_code2 phy_sample3 phy_code3}
set centre_ports {core_clk}
set centre_window 2.0

# Keep-outs: the south band holds the PHY port buffers alone
set fences {port_band {^band_}}

# Macros: four partitions, eight banks, the store and the log
set macro_count 14
set macro_orientations {R0 MY}

# Scan: the top's own chains, on ports 32 to 35 after the partitions', on the
# core clock root
set chain_ports {32 33 34 35}
set chain_domains {core core core core}
set word_clock_root {}
set core_clock_root u_core_nand_out.u_nand
set synchronizer_first_stage {\.meta}
set scan_masters SDFH*
set plain_flops DFFHQN*

# Routing
set top_layer M7
