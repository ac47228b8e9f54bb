# -----------------------------------------------------------------------------
# detail_place.tcl  Detailed placement of the cluster partition
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/wiq_cluster/setup.tcl

open_stage place
read_sdc $::env(SDC_FILE)
set_kit_rules

# ---------------------------------------------------------------- electrical repair

# The scan chains were stitched after global placement, so slew, load and
# fanout are repaired again, scan_en's tree included.
share_memory_ties $plan(memory_tie_loads)
estimate_parasitics -placement
repair_design

# ---------------------------------------------------------------- legalization

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $::env(BUILD_DIR)/reports/detail_place_paths.txt
report_stage
save_stage
