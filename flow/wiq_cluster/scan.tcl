# -----------------------------------------------------------------------------
# scan.tcl  Scan flop swap of the cluster partition
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/wiq_cluster/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl

open_stage pdn

swap_scan_flops scan_en {}

report_stage
save_stage
