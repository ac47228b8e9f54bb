# -----------------------------------------------------------------------------
# mode_report.tcl  Worst paths of one mode and corner on the routed level
# -----------------------------------------------------------------------------

# The session reads its inputs in sign-off's order, parasitics before the
# constraints. The port budgets count from the register nearest the mean
# clock arrival, which is chosen while the constraints are read, so without
# the parasitics another register would be chosen.
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl

set mode    $::env(MODE)
set corner  $::env(CORNER)
set reports $::env(BUILD_DIR)/reports
if {$corner ni $plan(repair_corners)} {
  error "mode $mode: $corner is not one of the corners $plan(repair_corners)"
}

open_stage final $corner
read_spef $::env(PARASITICS)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set_kit_rules

# Read the parasitics once more, as sign-off does, so that no net keeps the
# reduced model made while the budgets were timed.
read_spef $::env(PARASITICS)

# ---------------------------------------------------------------- worst paths

set summary [open $reports/mode_${mode}_$corner.txt w]
puts $summary [format "%-8s %-6s %-6s %10s  %s" mode corner check slack_ps path]
foreach {delay check} {max setup min hold} {
  report_checks -path_delay $delay -group_path_count 3 -format full_clock_expanded \
    > $reports/mode_${mode}_${check}_$corner.txt

  # one path a group, the clock's and the asynchronous checks' among them
  set paths [find_timing_paths -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    error "mode $mode: no $check path at the $corner corner"
  }
  set path [lindex $paths 0]
  foreach candidate $paths {
    if {[get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  puts $summary [format "%-8s %-6s %-6s %10.1f  %s -> %s" $mode $corner $check [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $summary

set summary [open $reports/mode_${mode}_$corner.txt]
puts [read $summary]
close $summary
