# -----------------------------------------------------------------------------
# shift.sdc  Scan shift mode of wiq_cluster
# -----------------------------------------------------------------------------

set clk_period 10000

# ---------------------------------------------------------------- mode

# Shift selects the scan inputs of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]
