# -----------------------------------------------------------------------------
# place.tcl  Global placement of the top
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/winslow_iq/setup.tcl

open_stage scan
read_sdc $::env(SDC_FILE)
set_kit_rules

# ---------------------------------------------------------------- constraints

# The stage's target fails where this finds an untimed endpoint or reading
# the constraints found a name that matches nothing.
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks

# ---------------------------------------------------------------- placement

# Placement keeps none of the repair that it times with: with estimates that
# foretell the extraction, the repair after legalization and behind the tree
# gives 26 um2 less at global route and 39 um2 less at the end (run 14).
global_placement -timing_driven -routability_driven -density $plan(density) -keep_resize_below_overflow 0
estimate_parasitics -placement

# ---------------------------------------------------------------- scan chains

set stitch $::env(FLOW_DIR)/winslow_iq/stitch.tcl
if {[file exists $stitch]} {
  source $stitch
}

# ---------------------------------------------------------------- spare cells

# Spares go in after the chains, so that no chain takes a spare flop, and
# before the clock tree, at legal sites that legalization keeps.
insert_spares [spare_regions]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $::env(BUILD_DIR)/reports/place_paths.txt
report_stage
save_stage
write_verilog $::env(BUILD_DIR)/place.v
