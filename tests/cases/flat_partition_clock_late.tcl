# -----------------------------------------------------------------------------
# flat_partition_clock_late.tcl  Trunk leaf of u_cluster3 130 ps slower
# -----------------------------------------------------------------------------
# fails flat/clock/balance

set_assigned_delay -corner slow -cell -from [get_pins clock_leaf_3/A] -to [get_pins clock_leaf_3/Y] 130
