# Channel partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# outline at 58% utilization: 9,487 um2 of standard cells (final layout of
# build r08) on a 2:1 core with its edge margins, plus 2% for closure
[[goal]]
figure = "die_area_um2"
max = 17300
