# -----------------------------------------------------------------------------
# final.tcl  Fill, checks and final database of the cluster partition
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/wiq_cluster/setup.tcl

open_stage eco

# ---------------------------------------------------------------- fill

# Every row is filled, decoupling cells first, so that the wells and rails
# run unbroken between the taps placed with the floorplan.
filler_placement $plan(fillers)
global_connect

# ---------------------------------------------------------------- checks

check_placement -verbose
check_antennas -report_file $::env(BUILD_DIR)/reports/final_antennas.txt
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Every register within reach of a complete spare cluster, as placed
lassign [spare_figures] spare_cells spare_area spare_clusters spare_distance
if {$spare_clusters == 0 || $spare_distance > $plan(spare_distance)} {
  error [format "spares: a register %.1f um from the nearest complete cluster, rule %.1f um: %s" \
    $spare_distance $plan(spare_distance) $::spare_worst_register]
}

report_stage
save_stage
write_verilog $::env(BUILD_DIR)/final.v
