# Channel partition constraints

# Times are in ps and loads in fF, the units of the ASAP7 Liberty.
if {![info exists mode] || $mode ni {high_rate low_rate scan_shift}} {
  error "channel.tcl: set mode to high_rate, low_rate or scan_shift first"
}

# PHY word clocks
create_clock -name WCLK_F -period 916.65 [get_ports wclk_f]
create_clock -name WCLK_H -period 1833.3 [get_ports wclk_h]
set_clock_uncertainty -setup 25 [get_clocks WCLK_F]
set_clock_uncertainty -setup 45 [get_clocks WCLK_H]

# Core clock
create_clock -name CORE_CLK -period 833.3 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks CORE_CLK]

# Scan clock
if {$mode eq "scan_shift"} {
  create_clock -name SCAN_CLK -period 10000 [get_ports scan_clk]
  set_clock_uncertainty -setup 25 [get_clocks SCAN_CLK]
}

set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Clock root selection
set rate_f_gate [get_pins u_clkroot/u_rate_f/u_nand/B]
set rate_h_gate [get_pins u_clkroot/u_rate_h/u_nand/B]
switch $mode {
  high_rate {
    # Hold the rate mux on WCLK_F: the WCLK_F gate input is high and the WCLK_H
    # gate input low, so only WCLK_F reaches the word-clock root.
    set_case_analysis 1 $rate_f_gate
    # Block WCLK_H at the rate mux.
    set_case_analysis 0 $rate_h_gate
  }
  low_rate {
    # Block WCLK_F at the rate mux.
    set_case_analysis 0 $rate_f_gate
    # Hold the rate mux on WCLK_H, so only WCLK_H reaches the word-clock root.
    set_case_analysis 1 $rate_h_gate
  }
}

# Test controls
if {$mode eq "scan_shift"} {
  # Select SCAN_CLK at both test muxes and bypass the reset synchronizers.
  set_case_analysis 1 [get_ports test_mode]
  # Shift through every chain.
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Select the functional clocks and synchronized resets.
  set_case_analysis 0 [get_ports test_mode]
  # Capture through the functional inputs of the scan flops.
  set_case_analysis 0 [get_ports scan_en]
}

# Port groups
set phy_inputs [get_ports {phy_sample[*] phy_valid}]
set phy_outputs [get_ports {phy_code[*]}]
set core_inputs [get_ports {ctl_rate ctl_req ctl_we ctl_addr[*] ctl_wdata[*] ctl_wclk_reset_clear}]
set core_outputs [get_ports {atom_data[*] atom_valid sts_rate sts_ack sts_rdata[*] sts_wclk_reset}]
set test_inputs [get_ports {test_mode scan_en}]
set word_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set word_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core_scan_inputs [get_ports {scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[7]}]

# Port loads and drivers. A session that writes timing views sets
# channel_views, which leaves the drivers out of the model's arcs.
set_load 4 $phy_outputs
set_load 8 [list {*}$core_outputs {*}$word_scan_outputs {*}$core_scan_outputs]
if {![info exists ::channel_views] || !$::channel_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# Port budgets against the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
if {$mode eq "scan_shift"} {
  set outside [at_mean_arrival SCAN_CLK]
  set shift_inputs [list {*}$phy_inputs {*}$core_inputs {*}$test_inputs {*}$word_scan_inputs {*}$core_scan_inputs]
  set shift_outputs [list {*}$phy_outputs {*}$core_outputs {*}$word_scan_outputs {*}$core_scan_outputs]
  set_input_delay {*}$outside -max 2500 $shift_inputs
  set_input_delay {*}$outside -min 0 $shift_inputs
  set_output_delay {*}$outside -max 2500 $shift_outputs
  set_output_delay {*}$outside -min 0 $shift_outputs
} else {
  # PHY interface, on the word clock of the mode
  set word_clock [expr {$mode eq "low_rate" ? "WCLK_H" : "WCLK_F"}]
  set outside [at_mean_arrival $word_clock]
  set_input_delay {*}$outside -max 380 $phy_inputs
  set_input_delay {*}$outside -min 0 $phy_inputs
  set_output_delay {*}$outside -max 380 $phy_outputs
  set_output_delay {*}$outside -min 0 $phy_outputs

  # Word-clock scan chains, idle in these modes
  set_input_delay {*}$outside -max 400 $word_scan_inputs
  set_input_delay {*}$outside -min 0 $word_scan_inputs
  set_output_delay {*}$outside -max 400 $word_scan_outputs
  set_output_delay {*}$outside -min 0 $word_scan_outputs

  # Read atoms, control and status, on the core clock
  set outside [at_mean_arrival CORE_CLK]
  set_input_delay {*}$outside -max 400 [list {*}$core_inputs {*}$test_inputs {*}$core_scan_inputs]
  set_input_delay {*}$outside -min 0 [list {*}$core_inputs {*}$test_inputs {*}$core_scan_inputs]
  set_output_delay {*}$outside -max 400 [list {*}$core_outputs {*}$core_scan_outputs]
  set_output_delay {*}$outside -min 0 [list {*}$core_outputs {*}$core_scan_outputs]
}

# Asynchronous resets
set resets [get_ports {rst_wclk_n rst_core_n}]
if {$mode eq "scan_shift"} {
  # Hold the resets inactive, as the shift protocol requires.
  set_case_analysis 1 $resets
} else {
  # Bound the resets from the pins to every synchronizer, rate-mux select and
  # bypass, because they assert asynchronously to every clock.
  set_max_delay 800 -ignore_clock_latency -from $resets
  # Skip hold on the resets, because they have no clock to hold against.
  set_false_path -hold -from $resets
}

# Clock-domain crossings
# Bound the rate-switch handshake between the two word clocks, because they
# are asynchronous and every crossing ends on a synchronizer.
set_max_delay 800 -ignore_clock_latency -from [get_clocks WCLK_F] -to [get_clocks WCLK_H]
set_max_delay 800 -ignore_clock_latency -from [get_clocks WCLK_H] -to [get_clocks WCLK_F]
# Skip hold on the handshake, which only the synchronizers see.
set_false_path -hold -from [get_clocks WCLK_F] -to [get_clocks WCLK_H]
set_false_path -hold -from [get_clocks WCLK_H] -to [get_clocks WCLK_F]
if {$mode eq "scan_shift"} {
  # Bound the rate-select and rate-status crossings between the raw word clocks
  # and SCAN_CLK, because they are asynchronous and pass through synchronizers.
  set_max_delay 800 -ignore_clock_latency -from [get_clocks SCAN_CLK] -to [get_clocks {WCLK_F WCLK_H}]
  # Skip hold on the same crossings, which only the synchronizers see.
  set_false_path -hold -from [get_clocks SCAN_CLK] -to [get_clocks {WCLK_F WCLK_H}]
  # Bound the rate-status crossing from the rate-mux enables into SCAN_CLK.
  set_max_delay 800 -ignore_clock_latency -from [get_clocks {WCLK_F WCLK_H}] -to [get_clocks SCAN_CLK]
  # Skip hold on the rate-status crossing, which a synchronizer receives.
  set_false_path -hold -from [get_clocks {WCLK_F WCLK_H}] -to [get_clocks SCAN_CLK]
} else {
  # Bound the FIFO pointers, control handshake and rate status from the word
  # clocks into CORE_CLK, because they are asynchronous and pass through
  # synchronizers or Gray pointers.
  set_max_delay 800 -ignore_clock_latency -from [get_clocks {WCLK_F WCLK_H}] -to [get_clocks CORE_CLK]
  # Skip hold on the same crossings, which only the synchronizers see.
  set_false_path -hold -from [get_clocks {WCLK_F WCLK_H}] -to [get_clocks CORE_CLK]
  # Bound the FIFO pointers, handshake and rate select from CORE_CLK into the
  # word clocks, for the same reason.
  set_max_delay 800 -ignore_clock_latency -from [get_clocks CORE_CLK] -to [get_clocks {WCLK_F WCLK_H}]
  # Skip hold on the crossings into the word clocks.
  set_false_path -hold -from [get_clocks CORE_CLK] -to [get_clocks {WCLK_F WCLK_H}]
}
