# Top-level settings

# Floorplan: the core is sized for this utilization after routing, macros
# included, with the synthesized cell area grown by cell_growth. Build r18
# grew from 3,702 um2 of cells after synthesis to about 5,712 um2 routed
# (scan flops, port buffers, clock trees, repair and hold buffers), a factor
# of 1.54, and ended at 53.42% on a core sized for 52% of the synthesized
# area. The target is half a point under the specification's 52%, for the
# spread between builds (r16 54.1%, r18 53.4% on cores of one size).
set utilization 0.515
set cell_growth 1.54
set core_margin 1.08
set west_column 45.0
set channel_gap 10.5
set east_margin 7.5
set band_height 5.94
# The channel between the partitions and the banks is the only run for
# horizontal wires through the middle rows, since the partitions take every
# layer up to M6. It must stay under 12 um. The banks' row snaps down, so
# the channel comes out between 9.7 and 11.9 um.
set bank_channel 11.9
set bank_gap 40.0
set north_strip 25.0

# Taps and placement
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set port_buffer BUFx2_ASAP7_75t_L
set place_density 0.60

# Power grid and routing
set top_routing_layer M7

# Scan chains of the top's own registers
set chain_count 4

# Clock trees and routing
set clock_wire_layer M5
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set bottom_routing_layer M2
set bottom_clock_layer M4
set layer_adjustments {M2 0.40 M3 0.30 M4 0.20 M5 0.20 M6 0.20 M7 0.20}
set hold_margin 15

# Clock gates of the SRAMs
set sram_gate_cell ICGx3_ASAP7_75t_R
# Clock gates of registers
set register_gate_cell ICGx2_ASAP7_75t_L

# Widest spread of a clock leaf's registers, in um, before it is split
set leaf_span 45.0

