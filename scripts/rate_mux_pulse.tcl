# Word-clock pulse at the rate mux

# Arguments come from the environment: PULSE_DIR (the partition's build
# folder with 6_final.odb and 6_final.spef), PULSE_CORNER (SS or FF) and
# PULSE_MODE (high_rate or low_rate).
foreach variable {PULSE_DIR PULSE_CORNER PULSE_MODE} {
  if {![info exists ::env($variable)]} {
    puts "rate mux pulse: $variable is not set"
    exit 1
  }
}
set corner $::env(PULSE_CORNER)
# Narrowest phase that the PHY accepts, in ps
set pulse_bound 458.0
set mode $::env(PULSE_MODE)
set ::env(CHANNEL_DIR) $::env(PULSE_DIR)
source flow/channel/setup.tcl
foreach file {6_final.odb 6_final.spef} {
  if {![file exists $build_dir/$file]} {
    puts "rate mux pulse: $build_dir/$file is missing"
    exit 1
  }
}

read_kit $corner
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
read_mode_sdc $mode

# Update timing here, because reading a pin's arrival before the timing graph
# exists crashes the timer. The partition's constraints happen to build it.
sta::worst_slack_cmd max

# Compare the high phase at each stage of the mux with the port's. A stage
# that delays a rising edge more than a falling one shortens it by the
# difference.
set clock [expr {$mode eq "high_rate" ? "WCLK_F" : "WCLK_H"}]
set port [expr {$mode eq "high_rate" ? "wclk_f" : "wclk_h"}]
set period [get_property [get_clocks $clock] period]
set stages {u_clkroot/u_rate_f/u_nand/Y u_clkroot/u_rate_h/u_nand/Y u_clkroot/u_rate_out/u_nand/Y
  u_clkroot/u_func_w/u_nand/Y u_clkroot/u_test_w/u_nand/Y}
set worst 0.0
puts [format "rate mux pulse: %s %s, %s period %.1f ps" $mode $corner $clock $period]
foreach stage $stages {
  set pin [get_pins $stage]
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$rise eq "" || $fall eq "" || $rise eq "INF" || $fall eq "INF" || $rise eq "-INF" || $fall eq "-INF"} {
    puts [format "  %-32s no arrival (blocked in this mode)" $stage]
    continue
  }
  # An inverting stage carries the port's rising edge as a fall.
  set inverted [expr {[regexp {u_rate_[fh]|u_func_w} $stage] ? 1 : 0}]
  if {$inverted} {
    set from_rise $fall
    set from_fall $rise
  } else {
    set from_rise $rise
    set from_fall $fall
  }
  # Arrivals count from the clock's rising edge, so the port's falling edge
  # arrives half a period later.
  set high [expr {$from_fall - $from_rise}]
  set distortion [expr {$high - $period / 2.0}]
  if {abs($distortion) > abs($worst)} {
    set worst $distortion
  }
  puts [format "  %-32s rise %7.1f ps  fall %7.1f ps  high phase %7.1f ps  distortion %+6.1f ps" \
    $stage $from_rise $from_fall $high $distortion]
}
puts [format "FIGURE rate_mux_distortion_%s_%s_ps %.1f" $mode $corner $worst]

# Judge the low phase where the clock leaves the rate mux and the test mux.
# The stages between them carry the clock inverted, and a pair of inverting
# stages cancels part of each other's distortion.
set low_phase Inf
foreach stage {u_clkroot/u_rate_out/u_nand/Y u_clkroot/u_test_w/u_nand/Y} {
  set pin [get_pins $stage]
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$rise in {"" INF -INF} || $fall in {"" INF -INF}} {
    puts "rate mux pulse: $stage has no arrival in $mode"
    exit 1
  }
  set low_phase [expr {min($low_phase, $period - ($fall - $rise))}]
}
puts [format "FIGURE rate_mux_low_phase_%s_%s_ps %.2f" $mode $corner $low_phase]
puts [format "rate mux pulse: low phase %.2f ps against %.1f ps, %s" $low_phase $pulse_bound \
  [expr {$low_phase >= $pulse_bound ? "met" : "MISSED"}]]
if {$low_phase < $pulse_bound} {
  puts [format "MISS rate_mux_low_phase %s %s %.2f ps, limit at least %.1f ps" $mode $corner $low_phase $pulse_bound]
  exit 2
}
exit 0
