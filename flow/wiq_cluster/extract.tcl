# -----------------------------------------------------------------------------
# extract.tcl  Parasitics and timing of the routed cluster partition
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/wiq_cluster/setup.tcl

open_clocked_stage final $plan(repair_corners)

extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(BUILD_DIR)/final.spef
read_spef $::env(BUILD_DIR)/final.spef

report_corner_paths $plan(repair_corners)
report_clock_skew > $::env(BUILD_DIR)/reports/extract_clock_skew.txt
report_stage
