# -----------------------------------------------------------------------------
# global_route.tcl  Global routing and repair of the cluster partition
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/wiq_cluster/setup.tcl

open_clocked_stage clock $plan(repair_corners)

# ---------------------------------------------------------------- routing

foreach {layer share} $plan(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $share
}
set_routing_layers -signal $plan(signal_layers) -clock $plan(clock_layers)

global_route -congestion_report_file $::env(BUILD_DIR)/reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# ---------------------------------------------------------------- repair on routes

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $plan(setup_margin) {*}[route_setup_options]
downsize_cells $plan(downsize_margin) $plan(downsize_slew) $plan(downsize_kept_ports)
repair_hold -hold_margin $plan(hold_margin)

# Hold repair has put buffers on most inputs by now, so only the ports that
# still meet logic get one here.
buffer_bare_ports $plan(input_buffer) $plan(port_buffer) $plan(clock_port)
detailed_placement
global_route -end_incremental

# The incremental session reroutes in a few passes only and can leave some
# edges over capacity, so the guides come from a whole route again.
global_route -congestion_report_file $::env(BUILD_DIR)/reports/congestion.rpt -verbose
estimate_parasitics -global_routing

check_placement -verbose
check_antennas -report_file $::env(BUILD_DIR)/reports/global_route_antennas.txt
report_corner_paths $plan(repair_corners)
report_stage
save_stage
