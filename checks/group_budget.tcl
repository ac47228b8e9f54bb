# -----------------------------------------------------------------------------
# group_budget.tcl  Routed top's group-bus pins against the budgets
# -----------------------------------------------------------------------------

source $::env(CHECK_DIR)/common.tcl

# The session opens the top as a stage behind its clock tree does, at one
# corner, and runs the flow's own check on it.
run_check group_budget {
  source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
  set corner $::env(CORNER)
  puts "group budget: $::env(LEVEL) $::env(STAGE) at the $corner corner, $::env(PARASITICS)"
  open_clocked_stage $::env(STAGE) $corner
  read_spef $::env(PARASITICS)

  if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
    puts "group budget: test case $::env(FAULT)"
    source $::env(FAULT)
  }

  set ::group_budget_verdicts {}
  source $::env(FLOW_DIR)/common/group_budget.tcl
  set failure [catch {check_group_budgets} message]
  foreach verdict $::group_budget_verdicts {
    if {[lindex $verdict 0]} {
      incr ::passed
    } else {
      incr ::failed
    }
  }
  if {$failure && $::failed == 0} {
    error $message
  }
}
