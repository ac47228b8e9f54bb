# -----------------------------------------------------------------------------
# flow.sdc  Merged constraints of wiq_cluster for synthesis and layout
# -----------------------------------------------------------------------------

# Every mode's paths at the functional clock. scan_en and test_mode carry no
# case analysis, so that repair also sees the scan and test paths.
set clk_period 1111.1

source [file join [file dirname [info script]] common.sdc]

# ================================================================ test controls

# The mode files hold scan_en and test_mode by case analysis. Here both stay
# free, so that repair sees the scan and test paths, and are timed as inputs
# on clk that arrive with the clock.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}[at_mean_arrival clk] -max 0 $test_controls
set_input_delay {*}[at_mean_arrival clk] -min 0   $test_controls

# scan_en changes only in a clock cycle of the shift period, 10 ns, which
# the testbenches assert, so its paths take nine functional periods. Hold
# stays at the launching edge.
set_multicycle_path -setup 9 -from [get_ports scan_en]
set_multicycle_path -hold  8 -from [get_ports scan_en]
