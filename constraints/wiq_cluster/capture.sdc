# -----------------------------------------------------------------------------
# capture.sdc  At-speed scan capture mode of wiq_cluster
# -----------------------------------------------------------------------------

set clk_period 1111.1

# ---------------------------------------------------------------- mode

# Capture clocks the functional inputs of every flop in test mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]
