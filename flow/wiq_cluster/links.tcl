# -----------------------------------------------------------------------------
# links.tcl  Named paths of the placed partition
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/wiq_cluster/setup.tcl

open_stage place
read_sdc $::env(SDC_FILE)
set_kit_rules
estimate_parasitics -placement

set report $::env(BUILD_DIR)/reports/links.txt
set grant  [get_cells -quiet {u_grant.grant*}]
set ready  [get_cells -quiet {u_window.g_entry*}]
set inputs [get_cells -quiet {u_input.*}]

# ---------------------------------------------------------------- loop 2

# Grant register, tag broadcast, compare, request and select back into it
report_checks -path_delay max -from $grant -to $grant -format full > $report
report_checks -path_delay max -from $grant -to $ready -format full >> $report

# ---------------------------------------------------------------- edges

report_checks -path_delay max -from [get_ports {grp_*}] -format full >> $report
report_checks -path_delay max -from [get_ports {ring_in_* far_*}] -format full >> $report
report_checks -path_delay max -to [get_ports {ring_out_* tag_*}] -format full >> $report
report_checks -path_delay max -to [get_ports {iss_*}] -format full >> $report
report_checks -path_delay max -from $inputs -format full >> $report
