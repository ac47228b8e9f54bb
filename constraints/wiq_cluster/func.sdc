# -----------------------------------------------------------------------------
# func.sdc  Functional mode of wiq_cluster
# -----------------------------------------------------------------------------

set clk_period 1111.1

# ---------------------------------------------------------------- mode

# Functional mode holds scan shift and the clock gate test enables off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# BIST stays idle in functional mode. The active register's only output is QN,
# so holding the register at 0 holds QN at 1.
set_case_analysis 1 [get_pins {u_mbist.active$*/QN}]

source [file join [file dirname [info script]] common.sdc]
