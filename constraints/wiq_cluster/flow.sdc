# -----------------------------------------------------------------------------
# flow.sdc  Merged constraints of wiq_cluster for synthesis and layout
# -----------------------------------------------------------------------------

# Every mode's paths at the functional clock. scan_en and test_mode stay free,
# so that repair also sees the scan and test paths.
set clk_period 1111.1

source [file join [file dirname [info script]] common.sdc]
