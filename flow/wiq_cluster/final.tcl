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

report_stage
save_stage
write_verilog $::env(BUILD_DIR)/final.v
