# -----------------------------------------------------------------------------
# group_budget_copy_clock_late.tcl  Trunk leaf of u_cluster3 150 ps at FF
# -----------------------------------------------------------------------------
# fails group_budget/u_cluster3/fast

set_assigned_delay -corner fast -cell -from [get_pins clock_leaf_3/A] -to [get_pins clock_leaf_3/Y] 150
