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

# rst_n holds dec_ready, rp_ack and iss_valid low through the synchronizer's
# asynchronous clear. Only the functional modes have that path, and they bound
# it from the port, since test_mode blocks it in the test modes. Timed here as
# a capture input, the port's and the outputs' budgets would leave it about
# 80 ps. The synchronizer's clk path to the same outputs stays timed.
set_false_path -from [get_ports rst_n] -to [get_ports {dec_ready rp_ack iss_valid[*]}]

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
