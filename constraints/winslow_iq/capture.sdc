# -----------------------------------------------------------------------------
# capture.sdc  At-speed scan capture mode of winslow_iq
# -----------------------------------------------------------------------------

set clk_period 1111.1
set scan_delay 500

# ---------------------------------------------------------------- mode

# Capture clocks the functional inputs of every flop.
set_case_analysis 0 [get_ports scan_en]

# Test mode takes the reset from the port, past the synchronizer.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# ---------------------------------------------------------------- reset

set_input_delay {*}$clk_outside -max 500 [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0   [get_ports rst_n]
