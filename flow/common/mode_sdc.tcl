# -----------------------------------------------------------------------------
# mode_sdc.tcl  One mode's constraints written out flat for hand-off
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/stage.tcl

open_stage final
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -no_timestamp $::env(SDC_OUT)
