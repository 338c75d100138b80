# Tororo-SMC top level after the credit error ECO: the specification's limits, the same as the top's, with no cell of the base layers changed.
kind = "block"
kit = "ihp-sg13g2"

# Twice the top's planned 14,000 cells of its own: a ceiling, not a target.
cells = 28000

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
# power, of which the top takes 1.0%, from the taps to each engine's pins.
[limits]
ir_drop_pct = 1.0

# The top routes up to TopMetal1; TopMetal2 belongs to the chip.
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Clocks in functional and memory BIST modes. The configuration clock is
# divided from the core clock inside the block.
[[timing.clock]]
name = ["cfg_clk"]
modes = ["func", "mbist"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.225]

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

# Port budgets in functional and memory BIST modes.
[[timing.port]]
name = ["core*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["mesh_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["bar_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]

# AXI4-Lite: 7.5 ns of its 15 ns configuration-clock period.
[[timing.port]]
name = ["s_axil_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

# Configuration phase, BIST and test ports: half the core clock period.
[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

# Every port in scan shift: a quarter of the 40 ns period.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads in every mode.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Sustained burst workload: every engine sends one flit and every core
# receives four axon events in each cycle.
[[goal]]
figure = "bench_flit_rate"
min = 1.0

[[goal]]
figure = "bench_event_rate"
min = 4.0

# Outline fixed at RTL freeze: a 3:2 die of two engines, the channel and the
# margins in height, 2,892.00 x 1,927.80 um.
[[goal]]
figure = "die_area_um2"
max = 5576000

# A metal-only change: every cell of the base layers stays as it was.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
