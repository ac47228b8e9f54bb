# -----------------------------------------------------------------------------
# abstract.tcl  LEF abstract and timing model of the cluster partition
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/wiq_cluster/setup.tcl

# One corner a session: with several loaded, every view would get the slow
# clock-to-output.
set corner $::env(CORNER)
open_stage final $corner
set ::clock_tree_built 1
read_constraints_without_drivers $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(PARASITICS)

# The model counts from the clock pin, so the top adds its own tree.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(LEVEL)_$corner $::env(VIEW_DIR)/$::env(LEVEL)_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(LEVEL).lef
}

# ---------------------------------------------------------------- insertion delay

# The top balances its own trees to the mean arrival at the registers, which
# the model's clock tree paths do not give, since they carry the derates and
# span the fastest and slowest register. The mean is tabled against the slew
# at the clock pin, at every corner, since the top's group-bus check counts
# the fast corner's early budget from it. The slow table keeps its old name.
unset_timing_derate
set table [expr {$corner eq "slow" ? "$::env(LEVEL)_clock.txt" : "$::env(LEVEL)_clock_$corner.txt"}]
set insertion [open $::env(VIEW_DIR)/$table w]
puts $insertion "# slew_ps  mean_ps  min_ps  max_ps  registers"
foreach slew {5 10 20 40 80} {
  set_input_transition $slew [get_ports clk]
  set arrivals {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  puts $insertion [format "%6.1f %8.2f %7.2f %7.2f %6d" $slew \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
}
close $insertion
