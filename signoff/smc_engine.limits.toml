# Tororo-SMC engine partition: the specification's limits.
kind = "block"
kit = "ihp-sg13g2"

# Twice the engine's planned 16,000 cells: a ceiling, not a target.
cells = 32000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Static drop: 2% per rail at 1.25 times peak power is 1.6% at the workload's
# power, of which the engine takes 0.6% and the top 1.0%.
[limits]
ir_drop_pct = 0.6

# Partitions route on Metal1 to Metal5 and put their grid on Metal5 and TopMetal1.
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock in functional and memory BIST modes.
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

# Scan shift clock.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# Outline fixed at RTL freeze: a 4:3 core at 53% utilization of the frozen
# netlist, 1,164.96 x 880.74 um of die.
[[goal]]
figure = "die_area_um2"
min = 1025000
max = 1027000
