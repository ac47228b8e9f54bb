# Winslow-IQ top level: limits of the block implementation specification

kind = "block"
kit  = "asap7"

# planned 15,000 cells of the top's own; synthesis settings alone move the count by half
cells = 30000

[limits]
# 3% per rail shared between levels: top 2.4%, partition 0.6%
ir_drop_pct = 2.4

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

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

[[timing.clock]]
name           = "tck"
modes          = ["func", "shift", "capture", "mbist"]
period_ns      = 20.0
uncertainty_ns = [0.008, 0.033]

# ---------------------------------------------------------------- port budgets

[[timing.port]]
name     = ["dec_valid", "dec_slot_valid", "dec_uop"]
modes    = ["func", "capture", "mbist"]
input_ns = [0.0, 0.5]

[[timing.port]]
name      = ["iss_valid", "iss_uop"]
modes     = ["func", "capture", "mbist"]
output_ns = [0.0, 0.445]

[[timing.port]]
name     = ["wb_valid", "wb_tag"]
modes    = ["func", "capture", "mbist"]
input_ns = [0.0, 0.555]

[[timing.port]]
name     = ["flush"]
modes    = ["func", "capture", "mbist"]
input_ns = [0.0, 0.5]

[[timing.port]]
name      = ["tms", "tdi", "tdo"]
modes     = ["func", "shift", "capture", "mbist"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

# ---------------------------------------------------------------- goals

# sustained workload of the top-level testbench: six micro-ops per cycle
[[goal]]
figure = "bench_uops_per_cycle"
min    = 6.0

# full March C- pass over all 28 SRAMs
[[goal]]
figure = "bench_bist_cycles"
max    = 2000

# outline fixed at RTL freeze: the L's bounding box, 481.248 x 237.060 um,
# built from four partitions at 54% utilization
[[goal]]
figure = "die_area_um2"
min    = 112900
max    = 115200
