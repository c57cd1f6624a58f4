# Channel partition settings

set design dqrx_channel
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Threshold flavours: LVT first, so flops, ties and taps are LVT
set vt_flavours {L R SL}
set vt_names {LVT RVT SLVT}
set tap_cell TAPCELL_ASAP7_75t_L
set site asap7sc7p5t

# Cells the repair steps may not use
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

# Floorplan
set utilization 0.58
set aspect_ratio 0.5
set repair_margin 0.15
set core_margin 1.08
set scan_master SDFHx1_ASAP7_75t_L

# Pins
set pin_layer M5
set second_pin_layer M3
set side_pin_layer M4
set pin_pitch_tracks 3
set dq_pins 8
set centre_gap 2.0

# Clock roots: the core-clock mux is fenced at the north edge, the rest of
# the root at the south
set core_root_cells {^u_clkroot/u_(scan|func|test)_c/}

# Power grid and routing
set top_routing_layer M6
set clock_wire_layer M5
set tap_distance 25

# Scan chains: the first seven on the word clock, the last on the core clock
set chain_count 8
set word_chains 7
set sync_first_stage {/meta[^/]*$}

# Placement
set place_density 0.66

# Clock trees: the word-clock root buffer sits beside the last mux stage, its
# input load close to that of the stage before
set word_root_buffer BUFx12f_ASAP7_75t_L

# Clock trees: every clock gate becomes the stronger LVT gate
set clock_gate_cell ICGx2_ASAP7_75t_L

# Clock trees: the FIFO store gates and the history gate, whose registers
# span the die, get one copy per region
set gate_clone_patterns {u_fifo/g_entry* u_adapt/u_icg_history/*}
set gate_clone_regions 4

# Clock trees: word-clock gates hang on trunk buffers, up to ten gates of a
# 45 um area each, fed by one spine buffer per half of the die
set gate_trunk_pitch 45.0
set gate_trunk_fanout 10
set gate_trunk_buffer BUFx12f_ASAP7_75t_L
set gate_spine_buffer BUFx24_ASAP7_75t_L

# Clock trees: load cells that trim the rate-mux pulse, per stage
set rate_trim_loads {u_rate_f INVx3_ASAP7_75t_SL u_rate_out INVx3_ASAP7_75t_SL}

# Routing
set bottom_routing_layer M2
set bottom_clock_layer M4
set route_threads 8
set layer_adjustments {M2 0.40 M3 0.30 M4 0.20 M5 0.20 M6 0.20}
set hold_margin 12
