# -----------------------------------------------------------------------------
# final.tcl  Hold round, fill and checks of the ECO top
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/winslow_iq/setup.tcl
source $::env(FLOW_DIR)/winslow_iq_eco/edit.tcl

open_clocked_stage patch $plan(repair_corners)
foreach {layer share} $plan(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $share
}
set_routing_layers -signal $plan(signal_layers) -clock $plan(clock_layers)
set block [ord::get_db_block]

# ---------------------------------------------------------------- hold

# The new logic reads tdi and the TAP's registers with no delay cells of its
# own. Only ends that miss hold on the extracted routes are padded, and every
# cell of the start is held.
extract_for_timing $::env(BUILD_DIR)/patch.spef
set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
puts [format "eco: setup %.1f ps, hold %.1f ps after the edit" $setup_slack $hold_slack]

set start [cell_snapshot]
if {$hold_slack < 0} {
  global_route -start_incremental
  set edit_cells {}
  set edit [open $::env(BUILD_DIR)/reports/patch_edit.txt]
  foreach line [split [read $edit] \n] {
    if {[lindex $line 0] eq "added"} {
      lappend edit_cells [$block findInst [lindex $line 1]]
    }
  }
  close $edit
  set held [hold_all_but $edit_cells]
  repair_hold -hold_margin 0 {*}[eco_hold_options]
  set padding [cells_since $start]
  set freed [free_sites_around $padding 3.0 1]
  legalize_new $padding
  route_again [touched_nets $start] $::env(BUILD_DIR)/reports/final_drc.txt
  free_held $held
  extract_for_timing $::env(BUILD_DIR)/final_hold.spef
  puts [format "eco: setup %.1f ps, hold %.1f ps after [llength $padding] hold cells" \
    [worst_slack -max] [worst_slack -min]]
} else {
  set freed {}
}
write_edit_report $start [net_snapshot] $freed [touched_nets $start] $::env(BUILD_DIR)/reports/final_edit.txt

# ---------------------------------------------------------------- fill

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
