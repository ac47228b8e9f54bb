# -----------------------------------------------------------------------------
# mbist.sdc  Memory BIST mode of wiq_cluster
# -----------------------------------------------------------------------------

set clk_period 1111.1

# ---------------------------------------------------------------- mode

# BIST runs with scan shift and the clock gate test enables off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# BIST owns the register files in this mode. The active register's only output
# is QN, so holding the register at 1 holds QN at 0.
set_case_analysis 0 [get_pins {u_mbist.active$*/QN}]

source [file join [file dirname [info script]] common.sdc]
