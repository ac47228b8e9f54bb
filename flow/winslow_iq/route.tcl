# -----------------------------------------------------------------------------
# route.tcl  Detailed routing of the top
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/winslow_iq/setup.tcl

open_clocked_stage global_route $plan(repair_corners)

detailed_route -output_drc $::env(BUILD_DIR)/reports/route_drc.txt -verbose 1
check_antennas -report_file $::env(BUILD_DIR)/reports/route_antennas.txt

# The database is saved ahead of extraction, which drops the router's patches.
save_stage

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner $plan(repair_corners) {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
    > $::env(BUILD_DIR)/reports/route_paths_max_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded \
    > $::env(BUILD_DIR)/reports/route_paths_min_$corner.txt
}
report_stage
