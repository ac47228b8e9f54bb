# -----------------------------------------------------------------------------
# extract.tcl  Parasitics and paths across the partitions of the routed top
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/winslow_iq/setup.tcl

open_clocked_stage final $plan(repair_corners)

extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(BUILD_DIR)/final.spef
read_spef $::env(BUILD_DIR)/final.spef

# group bus against the partition's budgets
source $::env(FLOW_DIR)/common/group_budget.tcl
check_group_budgets

foreach corner $plan(repair_corners) {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
    > $::env(BUILD_DIR)/reports/extract_paths_max_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded \
    > $::env(BUILD_DIR)/reports/extract_paths_min_$corner.txt
}

# ---------------------------------------------------------------- paths of the plan

# Loop 1 runs from the steering state in Q2 back into it. The group bus to
# the east partitions, the wrap-around link from u_cluster3 into u_cluster0
# and the tag relay in both directions cross the corridor.
set steering_state [get_cells {u_steer.u_occupancy.* u_steer.u_map.* u_steer.q2_*}]
set relay          [get_cells {u_tag_relay.*}]
set paths [dict create \
  loop1          [list -from $steering_state -to $steering_state] \
  group_cluster2 [list -to [get_pins u_cluster2/grp_*]] \
  group_cluster3 [list -to [get_pins u_cluster3/grp_*]] \
  ring_wrap      [list -from [get_cells u_cluster3] -through [get_pins u_cluster0/ring_in_*]] \
  relay_in       [list -to $relay] \
  relay_out      [list -from $relay -to [get_cells u_cluster*]]]

set summary [open $::env(BUILD_DIR)/reports/plan_paths.txt w]
puts $summary [format "%-16s %12s %12s %12s %12s" path setup_slow setup_fast hold_slow hold_fast]
dict for {name selection} $paths {
  set slacks {}
  foreach {delay type} {max setup min hold} {
    foreach corner $plan(repair_corners) {
      report_checks -path_delay $delay -corner $corner {*}$selection -group_path_count 3 \
        -format full_clock_expanded > $::env(BUILD_DIR)/reports/plan_${name}_${type}_$corner.txt
      set ends [find_timing_paths -path_delay $delay -corner $corner {*}$selection -group_path_count 1]
      lappend slacks [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "none"}]
    }
  }
  puts $summary [format "%-16s %12s %12s %12s %12s" $name {*}$slacks]
}
close $summary
set summary [open $::env(BUILD_DIR)/reports/plan_paths.txt]
puts [read $summary]
close $summary

report_clock_skew > $::env(BUILD_DIR)/reports/extract_clock_skew.txt
report_stage
