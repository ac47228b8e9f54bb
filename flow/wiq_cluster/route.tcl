# -----------------------------------------------------------------------------
# route.tcl  Detailed routing of the cluster partition
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/wiq_cluster/setup.tcl

open_clocked_stage global_route $plan(repair_corners)

detailed_route -output_drc $::env(BUILD_DIR)/reports/route_drc.txt -verbose 1
check_antennas -report_file $::env(BUILD_DIR)/reports/route_antennas.txt

# The database is saved ahead of extraction, which drops the router's patches.
save_stage

extract_for_timing $::env(BUILD_DIR)/route.spef
report_corner_paths $plan(repair_corners)
report_stage
