# -----------------------------------------------------------------------------
# func.sdc  Functional mode of winslow_iq
# -----------------------------------------------------------------------------

set clk_period 1111.1
set scan_delay 500

# ---------------------------------------------------------------- mode

# Functional mode holds scan shift and the test bypasses off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# BIST stays idle in functional mode. The active register's only output is QN,
# so holding the register at 0 holds QN at 1.
set_case_analysis 1 [get_pins {u_mbist.active$*/QN}]

source [file join [file dirname [info script]] common.sdc]

# ---------------------------------------------------------------- reset

# rst_n is asserted asynchronously and released through the two-flop reset
# synchronizer, the only flops that it reaches while test_mode is low. The
# bound keeps its delay within one clk period, and hold does not apply.
set_max_delay -ignore_clock_latency $async_bound -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
