# Top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[timing]
max_delay_ns = 0.8

[[timing.clock]]
name = "WCLK_H*"
modes = ["high_rate", "low_rate", "scan_shift"]
period_ns = 1.8334
uncertainty_ns = [0.010, 0.045]

[[timing.clock]]
name = "WCLK_F*"
modes = ["high_rate", "low_rate", "scan_shift"]
period_ns = 0.9167
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "CORE_CLK"
modes = ["high_rate", "low_rate", "scan_shift"]
period_ns = 0.8334
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "SCAN_CLK"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# PHY samples in and tap codes out
[[timing.port]]
name = "phy_*"
modes = ["high_rate", "low_rate"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# read return to the fabric
[[timing.port]]
name = "rr_*"
modes = ["high_rate", "low_rate"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

# register port
[[timing.port]]
name = "reg_*"
modes = ["high_rate", "low_rate"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

# every port while scan shifts
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

# clocks, resets and test controls in the functional modes
[[timing.port]]
name = "*"
modes = ["high_rate", "low_rate"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

[power]
macro_mw = { fakeram7_64x256 = 5.0, fakeram7_128x64 = 2.0, fakeram_256x64 = 2.0 }

# read-return throughput, lowest channel, from the workload
[[goal]]
figure = "bench_atoms_per_32_wclk"
min = 32.9

# outline at 52% utilization: 4,920 um2 of standard cells and 13,512 um2 of
# SRAMs (final layout of build r11) and four partitions at their 58% outline,
# with the core's edge margins, plus 2% for closure
[[goal]]
figure = "die_area_um2"
max = 171500
