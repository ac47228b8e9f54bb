# -----------------------------------------------------------------------------
# ir_power_tenfold.tcl  Partition drawing ten times the test condition
# -----------------------------------------------------------------------------
# fails ir/VDD

set condition(scale) 12.5
