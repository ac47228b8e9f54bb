# -----------------------------------------------------------------------------
# links.tcl  Named paths of the placed top
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/winslow_iq/setup.tcl

open_stage place
read_sdc $::env(SDC_FILE)
set_kit_rules
estimate_parasitics -placement

set report   $::env(BUILD_DIR)/reports/links.txt
set q2       [get_cells -quiet {u_steer.q2_*}]
set loop_end [get_cells -quiet {u_steer.q2_* u_steer.q3_* u_steer.u_map.g_entry* u_steer.u_occupancy.*}]
set q3       [get_cells -quiet {u_steer.q3_* u_steer.grp_*}]
set relay    [get_cells -quiet {u_tag_relay.*}]
set clusters [get_cells -quiet {u_cluster*}]

# ---------------------------------------------------------------- loop 1

# Q2 registers through assignment and hold into the map, occupancy and Q2
report_checks -path_delay max -from $q2 -to $loop_end -format full > $report

# ---------------------------------------------------------------- group bus

report_checks -path_delay max -from $q3 -to [get_pins -of_objects $clusters -filter "name =~ grp_*"] -format full >> $report

# ---------------------------------------------------------------- ring and relay

report_checks -path_delay max -from [get_pins u_cluster3/ring_out_*] -to [get_pins u_cluster0/ring_in_*] -format full >> $report
report_checks -path_delay max -from [get_pins -of_objects $clusters -filter "name =~ tag_*"] -to $relay -format full >> $report
report_checks -path_delay max -from $relay -to [get_pins -of_objects $clusters -filter "name =~ far_*"] -format full >> $report
