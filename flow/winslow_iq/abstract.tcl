# -----------------------------------------------------------------------------
# abstract.tcl  LEF abstract and timing model of the top
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/winslow_iq/setup.tcl

# One corner a session: with several loaded, every view would get the slow
# clock-to-output.
set corner $::env(CORNER)
open_stage final $corner
set ::clock_tree_built 1
read_constraints_without_drivers $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(PARASITICS)

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(LEVEL)_$corner $::env(VIEW_DIR)/$::env(LEVEL)_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(LEVEL).lef
}
