# Winslow-IQ cluster partition: limits of the block implementation specification

kind = "block"
kit  = "asap7"

# planned 22,000 cells; synthesis settings alone move the count by half
cells = 44000

[limits]
# 3% per rail shared between levels: top 2.4%, partition 0.6%
ir_drop_pct = 0.6

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# ---------------------------------------------------------------- clocks

[[timing.clock]]
name           = "clk"
modes          = ["func", "capture", "mbist"]
period_ns      = 1.1111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

# ---------------------------------------------------------------- goals

# outline fixed at RTL freeze: 108.162 x 77.220 um at 54% utilization
[[goal]]
figure = "die_area_um2"
min    = 8270
max    = 8440
