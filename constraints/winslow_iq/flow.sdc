# -----------------------------------------------------------------------------
# flow.sdc  Merged constraints of winslow_iq for synthesis and layout
# -----------------------------------------------------------------------------

# Every mode's paths at the functional clock. scan_en and test_mode stay free,
# so that repair also sees the scan and test paths, and rst_n is timed as in
# capture, which asks more of the reset tree than the functional bound.
set clk_period 1111.1
set scan_delay 500

source [file join [file dirname [info script]] common.sdc]

# ---------------------------------------------------------------- reset

set_input_delay {*}$clk_outside -max 500 [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0   [get_ports rst_n]
