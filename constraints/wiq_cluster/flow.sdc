# -----------------------------------------------------------------------------
# flow.sdc  Merged constraints of wiq_cluster for synthesis and layout
# -----------------------------------------------------------------------------

# Every mode's paths at the functional clock. scan_en and test_mode carry no
# case analysis, so that repair also sees the scan and test paths.
set clk_period 1111.1

source [file join [file dirname [info script]] common.sdc]

# ================================================================ test controls

# The mode files hold scan_en and test_mode by case analysis. Here they are
# timed as inputs on clk that arrive with the clock, which gives scan_en a
# buffer tree that settles within one functional period, far inside the 10 ns
# of shift, and leaves no endpoint untimed.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}[at_mean_arrival clk] -max 0 $test_controls
set_input_delay {*}[at_mean_arrival clk] -min 0   $test_controls
