# -----------------------------------------------------------------------------
# scan.tcl  Scan flop swap of the top
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/winslow_iq/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl

open_stage pdn

swap_scan_flops scan_en $plan(scan_excluded)

report_stage
save_stage
