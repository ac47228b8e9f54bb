# -----------------------------------------------------------------------------
# power_net_renamed.tcl  Partition net that the activity file does not name
# -----------------------------------------------------------------------------
# fails power/activity/winslow_iq_tb/dut/u_cluster0

set net [[ord::get_db_block] findNet [lindex [get_full_name [get_nets -of_objects [get_pins u_input.u_group_gate.u_cell/GCLK]]] 0]]
$net rename renamed_by_case
