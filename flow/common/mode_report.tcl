# -----------------------------------------------------------------------------
# mode_report.tcl  Worst paths of one mode on the routed level
# -----------------------------------------------------------------------------

# Each mode is timed in a session of its own with the mode's constraints, as
# sign-off times it, on the flow's own extraction at each corner.
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl

open_stage_corners final $plan(repair_corners)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set_kit_rules
foreach corner $plan(repair_corners) {
  read_spef -corner $corner $::env(PARASITICS)
}

set mode    $::env(MODE)
set reports $::env(BUILD_DIR)/reports
set summary [open $reports/mode_$mode.txt w]
puts $summary [format "%-8s %-6s %-6s %10s  %s" mode corner check slack_ps path]
foreach corner $plan(repair_corners) {
  foreach {delay check} {max setup min hold} {
    report_checks -path_delay $delay -corner $corner -group_path_count 3 -format full_clock_expanded \
      > $reports/mode_${mode}_${check}_$corner.txt
    # one path a group, the clock's and the asynchronous checks' among them
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1]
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
}
close $summary

set summary [open $reports/mode_$mode.txt]
puts [read $summary]
close $summary
