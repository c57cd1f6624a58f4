# Top-level constraints

if {![info exists mode] || $mode ni {high_rate low_rate scan_shift}} {
  error "top.tcl: set mode to high_rate, low_rate or scan_shift first"
}
set channels {0 1 2 3}

# PHY word clocks, one pair for each channel
foreach n $channels {
  create_clock -name WCLK_F$n -period 916.6 [get_ports wclk_f$n]
  create_clock -name WCLK_H$n -period 1833.3 [get_ports wclk_h$n]
}
set_clock_uncertainty -setup 25 [get_clocks WCLK_F*]
set_clock_uncertainty -setup 45 [get_clocks WCLK_H*]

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
set srams [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# Word clock of each partition
# The partitions are timed by a Liberty view that holds the arcs of both word
# clocks, so each functional mode stops at the partition the clock that its
# rate mux leaves out. Scan shift reads a view with the arcs of SCAN_CLK alone.
foreach n $channels {
  switch $mode {
    high_rate {
      # Stop WCLK_H at the partition, whose rate mux delivers WCLK_F.
      set_sense -type clock -stop_propagation -clocks [get_clocks WCLK_H$n] [get_pins u_ch$n/wclk_h]
    }
    low_rate {
      # Stop WCLK_F at the partition, whose rate mux delivers WCLK_H.
      set_sense -type clock -stop_propagation -clocks [get_clocks WCLK_F$n] [get_pins u_ch$n/wclk_f]
    }
  }
}

# Test controls
if {$mode eq "scan_shift"} {
  # Select SCAN_CLK at every test mux and bypass the reset synchronizers.
  set_case_analysis 1 [get_ports test_mode]
  # Shift through every chain.
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Select the functional clocks and the synchronized resets.
  set_case_analysis 0 [get_ports test_mode]
  # Capture through the functional inputs of the scan flops.
  set_case_analysis 0 [get_ports scan_en]
}

# Slew limit on every pin, the partitions' and SRAMs' pins too. Their views
# give their pins no limit of their own, so on build r11 the top left the
# 600 um nets from the register port to u_ch3 unbuffered over their last
# 230 um: 515 ps of slew at u_ch3/ctl_addr[4], where the partition's first
# cell reads it, and 115 ps of setup time in the partition's view. The
# limit is the kit's own for its cells.
set_max_transition 320 [current_design]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load [expr {$mode eq "scan_shift" ? 8 : 4}] [get_ports {phy_code*}]
set_load 8 [get_ports {rr_data* rr_valid* reg_ack reg_rdata* scan_out*}]

# Port budgets against the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

if {$mode eq "scan_shift"} {
  set outside [at_mean_arrival SCAN_CLK]
  # Every port but the resets takes the 2.5 ns shift budget
  set shift_inputs [get_ports -filter "direction == input" {phy_* rr_* reg_* scan_in* test_mode scan_en}]
  set shift_outputs [all_outputs]
  set_input_delay {*}$outside -max 2500 $shift_inputs
  set_input_delay {*}$outside -min 0 $shift_inputs
  set_output_delay {*}$outside -max 2500 $shift_outputs
  set_output_delay {*}$outside -min 0 $shift_outputs
} else {
  set word [expr {$mode eq "low_rate" ? "WCLK_H" : "WCLK_F"}]

  # Partition register arrival
  # The word-clock port registers sit inside the partitions. Where only their
  # Liberty view is loaded, at_mean_arrival finds no register and counts from
  # the port, so the budgets are moved by the partition's own mean register
  # arrival, measured when its views were written. Sign-off loads one corner
  # and gives it in SIGNOFF_CORNER. A flow session loads both, so its late
  # budgets take the slow corner's arrival and its early budgets the fast
  # corner's. Flat timing sees the registers and needs no move.
  if {[info exists ::env(TOP_CHANNEL_LEF)]} {
    set channel_views [file dirname $::env(TOP_CHANNEL_LEF)]
  } elseif {[file exists build/dqrx_channel/dqrx_channel.lef]} {
    set channel_views build/dqrx_channel
  } else {
    set channel_views build/dqrx_top/standin
  }
  if {[info exists ::env(SIGNOFF_CORNER)]} {
    set late_corner $::env(SIGNOFF_CORNER)
    set early_corner $::env(SIGNOFF_CORNER)
  } else {
    set late_corner SS
    set early_corner FF
  }
  foreach corner [lsort -unique [list $late_corner $early_corner]] {
    source $channel_views/dqrx_channel_${corner}_arrival.tcl
  }
  set late_arrival [dict get $channel_arrival $late_corner $word]
  set early_arrival [dict get $channel_arrival $early_corner $word]

  # PHY interface of each channel
  foreach n $channels {
    set outside [at_mean_arrival $word$n]
    set seen [expr {"-reference_pin" in $outside}]
    set late [expr {$seen ? 0.0 : $late_arrival}]
    set early [expr {$seen ? 0.0 : $early_arrival}]
    set_input_delay {*}$outside -max [expr {350 + $late}] [get_ports [list phy_sample$n\[*\] phy_valid$n]]
    set_input_delay {*}$outside -min $early [get_ports [list phy_sample$n\[*\] phy_valid$n]]
    set_output_delay {*}$outside -max [expr {350 - $late}] [get_ports phy_code$n\[*\]]
    set_output_delay {*}$outside -min [expr {-$early}] [get_ports phy_code$n\[*\]]
  }

  # Read return to the fabric
  set outside [at_mean_arrival CORE_CLK]
  set_input_delay {*}$outside -max 420 [get_ports rr_ready*]
  set_input_delay {*}$outside -min 0 [get_ports rr_ready*]
  set_output_delay {*}$outside -max 420 [get_ports {rr_data* rr_valid*}]
  set_output_delay {*}$outside -min 0 [get_ports {rr_data* rr_valid*}]

  # Register port
  set_input_delay {*}$outside -max 375 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
  set_input_delay {*}$outside -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
  set_output_delay {*}$outside -max 375 [get_ports {reg_ack reg_rdata*}]
  set_output_delay {*}$outside -min 0 [get_ports {reg_ack reg_rdata*}]

  # Scan chains, on the clock of the registers at their ends. They carry no
  # functional data, so nearly the whole cycle is theirs (10 ps outside): their
  # pins are on the west edge, several hundred microns from the chains' ends in
  # the partitions.
  foreach n $channels {
    for {set chain [expr {8 * $n}]} {$chain < 8 * $n + 8} {incr chain} {
      if {$chain % 8 == 7} {
        set outside [at_mean_arrival CORE_CLK]
        set late 0.0
        set early 0.0
      } else {
        set outside [at_mean_arrival $word$n]
        set seen [expr {"-reference_pin" in $outside}]
        set late [expr {$seen ? 0.0 : $late_arrival}]
        set early [expr {$seen ? 0.0 : $early_arrival}]
      }
      set_input_delay {*}$outside -max [expr {10 + $late}] [get_ports scan_in\[$chain\]]
      set_input_delay {*}$outside -min $early [get_ports scan_in\[$chain\]]
      set_output_delay {*}$outside -max [expr {10 - $late}] [get_ports scan_out\[$chain\]]
      set_output_delay {*}$outside -min [expr {-$early}] [get_ports scan_out\[$chain\]]
    }
  }
  set_input_delay {*}$outside -max 10 [get_ports {scan_in[32] scan_in[33] scan_in[34] scan_in[35]}]
  set_input_delay {*}$outside -min 0 [get_ports {scan_in[32] scan_in[33] scan_in[34] scan_in[35]}]
  set_output_delay {*}$outside -max 10 [get_ports {scan_out[32] scan_out[33] scan_out[34] scan_out[35]}]
  set_output_delay {*}$outside -min 0 [get_ports {scan_out[32] scan_out[33] scan_out[34] scan_out[35]}]

}

# Asynchronous resets, each on the clock of the domain that it resets. They
# take no reference pin, so the 800 ps bound counts from the pin and not from
# a register's clock arrival.
if {$mode eq "scan_shift"} {
  # Hold the resets inactive, as the shift protocol requires.
  set_case_analysis 1 [get_ports {rst_core_n rst_wclk_n*}]
} else {
  set_input_delay -clock CORE_CLK 0 [get_ports rst_core_n]
  foreach n $channels {
    set_input_delay -clock $word$n 0 [get_ports rst_wclk_n$n]
  }
  set resets [get_ports {rst_core_n rst_wclk_n*}]
  # Bound the resets from the pins to every synchronizer, because they assert
  # asynchronously to every clock.
  set_max_delay 800 -ignore_clock_latency -from $resets
  # Skip hold on the resets, because they have no clock to hold against.
  set_false_path -hold -from $resets
}
