# -----------------------------------------------------------------------------
# power.mk  Simulator options of the workload's activity run
# -----------------------------------------------------------------------------

# The netlists start with every register at a random value, as silicon does,
# because an unknown register hides the toggles of the logic that it feeds.
POWER_SIM_OPTIONS = --two-state=random:1 --two-state-module $(TOP) --seed 1

# The testbench and the window monitor run as two top modules.
power_tops = --top $(1) --top $(2)

# SAIF of one scope from a time in simulator steps (picoseconds here) to the
# end of the run
power_activity_options = --activity $(1) --activity-scope $(2) --activity-from $(3)
