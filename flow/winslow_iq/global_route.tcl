# -----------------------------------------------------------------------------
# global_route.tcl  Global routing and repair of the top
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/winslow_iq/setup.tcl

open_clocked_stage clock $plan(repair_corners)

# ---------------------------------------------------------------- routing

# The partitions take M1 to M6 under their outlines, so over them the top has
# M7 alone, which runs north to south. Every east-west wire of the top runs
# in the corridor or the south strip.
foreach {layer share} $plan(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $share
}
set_routing_layers -signal $plan(signal_layers) -clock $plan(clock_layers)

global_route -congestion_report_file $::env(BUILD_DIR)/reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# ---------------------------------------------------------------- repair on routes

# Group-bus branches are held to the partitions' late budgets, and those
# that reach a partition early are padded to its early budget and the
# margin, which setup and hold repair then meet.
source $::env(FLOW_DIR)/common/group_budget.tcl
hold_group_late_budgets
pad_group_budgets $plan(group_margin) $plan(hold_margin)

# Slew, load and fanout were repaired at placement and behind the clock tree.
# Repairing them again on global routes buffers about 15,000 nets that run
# over the partitions against coupling, which no limit asks for, and adds a
# third to the cell area.
# Cells are downsized here and not behind the tree, where the estimates read
# the group bus faster than the routes do: downsized there, its branches came
# late to u_cluster3 here and took more buffers and padding than they saved.
global_route -start_incremental
repair_timing -setup -setup_margin $plan(setup_margin) {*}[route_setup_options]
downsize_cells $plan(downsize_margin) $plan(downsize_slew) {} $plan(downsize_bus_pins) $plan(downsize_bus_margin)
repair_hold -hold_margin $plan(hold_margin)

# With no repair kept from placement, an output that a partition pin drives
# over a short wire may keep no buffer, as four iss_uop bits did (run 14), so
# every port that still meets logic gets one here, the clocks aside.
buffer_bare_ports $plan(port_buffer) $plan(port_buffer) {clk tck}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Hold repair may spend the setup slack of a branch that shares a net with a
# padded one, and the wires of its cells then read a few ps slower. A branch
# that ends beyond its late budget is held to it again and repaired, in a few
# rounds at most, before the check.
proc group_budgets_met {} {
  catch {check_group_budgets}
  foreach verdict $::group_budget_verdicts {
    if {![lindex $verdict 0]} {
      return 0
    }
  }
  return 1
}
for {set round 1} {$round <= $plan(group_budget_rounds) && ![group_budgets_met]} {incr round} {
  puts "group budget: round $round of late-budget repair on global routes"
  hold_group_late_budgets
  global_route -start_incremental
  repair_timing -setup -setup_margin $plan(setup_margin) {*}[route_setup_options]
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# Each round's incremental routing also moves group-bus wires around the
# congestion, so the last few misses can move from branch to branch instead
# of closing (run 15). Misses within the ECO's reach go on to routing, where
# the ECO holds the same budgets on extracted wires and the extraction stage
# fails on any that are left.
if {[catch {check_group_budgets} message]} {
  set worst 0.0
  foreach verdict $::group_budget_verdicts {
    regexp {(-?[0-9.]+) ps to spare} [lindex $verdict 2] -> spare
    set worst [expr {min($worst, $spare)}]
  }
  if {$worst < -$plan(group_budget_route_reach)} {
    error $message
  }
  puts [format "group budget: worst miss %.1f ps is left to the ECO on extracted wires" $worst]
}

check_placement -verbose
check_antennas -report_file $::env(BUILD_DIR)/reports/global_route_antennas.txt
foreach corner $plan(repair_corners) {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
    > $::env(BUILD_DIR)/reports/global_route_paths_max_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded \
    > $::env(BUILD_DIR)/reports/global_route_paths_min_$corner.txt
}
report_stage
save_stage
