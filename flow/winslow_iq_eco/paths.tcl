# -----------------------------------------------------------------------------
# paths.tcl  Slack of the TAP's paths on the ECO top
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/winslow_iq/setup.tcl

open_clocked_stage final $plan(repair_corners)
read_spef $::env(BUILD_DIR)/final.spef
source $::env(ECO_PLAN)

# ---------------------------------------------------------------- changed registers

file delete $::env(BUILD_DIR)/reports/tap_paths_setup.txt $::env(BUILD_DIR)/reports/tap_paths_hold.txt
set summary [open $::env(BUILD_DIR)/reports/tap_paths.txt w]
puts $summary [format "%-40s %12s %12s" endpoint setup_slow hold_fast]
foreach register $eco_registers {
  set pin [get_pins $register/D]
  set setup [lindex [find_timing_paths -path_delay max -corner slow -to $pin] 0]
  set hold  [lindex [find_timing_paths -path_delay min -corner fast -to $pin] 0]
  puts $summary [format "%-40s %12.1f %12.1f" $register [get_property $setup slack] [get_property $hold slack]]
  report_checks -path_delay max -corner slow -to $pin -format full_clock_expanded \
    >> $::env(BUILD_DIR)/reports/tap_paths_setup.txt
  report_checks -path_delay min -corner fast -to $pin -format full_clock_expanded \
    >> $::env(BUILD_DIR)/reports/tap_paths_hold.txt
}

# ---------------------------------------------------------------- every tck path

set setup [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -path_group tck] 0]
set hold  [lindex [find_timing_paths -path_delay min -corner fast -group_path_count 1 -path_group tck] 0]
puts $summary [format "%-40s %12.1f %12.1f" "every tck path" [get_property $setup slack] [get_property $hold slack]]
close $summary
set summary [open $::env(BUILD_DIR)/reports/tap_paths.txt]
puts [read $summary]
close $summary
