# -----------------------------------------------------------------------------
# power.mk  Power breakdown of both levels at the workload
# -----------------------------------------------------------------------------

include tools/simulate.mk
include tools/power.mk

# The breakdown reads the final netlists, databases and parasitics under
# CHECK_BUILD, and writes its tables under POWER_DIR.
POWER_DIR    = $(CHECKS_DIR)/power
POWER_RUN    = workload
POWER_SCOPE  = winslow_iq_tb.dut
POWER_COPIES = u_cluster0 u_cluster1 u_cluster2 u_cluster3
POWER_SAIF   = $(POWER_DIR)/$(POWER_RUN).saif
POWER_WINDOW = $(CHECK_SCRIPTS)/power_window.sv
POWER_BENCH  = $(MODEL_DIR)/wiq_model_pkg.sv $(BENCH_DIR)/wiq_bench_pkg.sv
POWER_TB     = $(BENCH_DIR)/winslow_iq_tb.sv

power_netlists = $(CHECK_BUILD)/$(TOP)/final.v $(CHECK_BUILD)/$(PARTITION)/final.v
power_inputs   = $(power_netlists) $(SRAM_MODELS) $(POWER_BENCH) $(POWER_TB) $(POWER_WINDOW)
power_libs     = $(call cell_libs,typical) $(MEMORY_LIBS) \
                 $(if $(filter $(TOP),$(1)),$(CHECK_BUILD)/$(PARTITION)/abstract/$(PARTITION)_typical.lib)

# ---------------------------------------------------------------- measured window

# The RTL run of the workload gives the time at which the testbench opens its
# measured window, which the netlist run then counts from.
$(POWER_DIR)/window.txt: $(CHECK_RTL_FILES) $(SRAM_MODELS) $(POWER_BENCH) $(POWER_TB) $(POWER_WINDOW) $(BENCH_DESIGN)
	@mkdir -p $(@D)
	@args="$(call design_run_args,$(POWER_RUN))"; \
	  if [ -z "$$args" ]; then echo "FAIL  power/window  no run $(POWER_RUN) in $(BENCH_DESIGN)"; exit 1; fi; \
	  $(SIMULATOR) $(SIMULATOR_OPTIONS) $(call power_tops,winslow_iq_tb,wiq_power_window) $(CHECK_RTL_FILES) \
	    $(CHECK_RTL_DIR)/models/ICGx1_ASAP7_75t_R.sv $(SRAM_MODELS) $(POWER_BENCH) $(POWER_TB) $(POWER_WINDOW) \
	    $$args > $(POWER_DIR)/window.log 2>&1; status=$$?; \
	  open=$$(sed -n 's/^POWER WINDOW open \([0-9]*\) ps$$/\1/p' $(POWER_DIR)/window.log); \
	  if [ $$status -ne 0 ] || [ -z "$$open" ] || ! grep -q '^POWER WINDOW PASS' $(POWER_DIR)/window.log; then \
	    grep -m5 -E '^POWER|BENCH FAIL' $(POWER_DIR)/window.log || tail -10 $(POWER_DIR)/window.log; \
	    echo "FAIL  power/window  RTL run $$args gave no measured window"; exit 1; fi; \
	  echo "$$open" > $@; \
	  echo "PASS  power/window  RTL run $$args: $$(grep -m1 '^POWER WINDOW close' $(POWER_DIR)/window.log | cut -c14-)"

# ---------------------------------------------------------------- activity

# The netlists are read where they stand and never built from here, so the
# run redoes when the content stamp of its inputs changes.
$(POWER_DIR)/activity.sha: FORCE
	@for file in $(power_netlists); do test -f $$file || { echo "FAIL  power/activity  no $$file"; exit 1; }; done
	$(call stamp,$(power_inputs),'$(SIMULATOR_VERSION)' '$(POWER_SIM_OPTIONS)' $(POWER_SCOPE))

# The netlist run of the same workload writes the SAIF of the top's scope,
# which holds every partition copy, over the measured window. It must open
# the window at the time of the RTL run and pass the testbench's checks
# inside it.
$(POWER_SAIF): $(POWER_DIR)/activity.sha $(POWER_DIR)/window.txt $(SCAN_DIR)/cells.v
	@open=$$(cat $(POWER_DIR)/window.txt); args="$(call design_run_args,$(POWER_RUN))"; \
	  echo "power: netlist run from $$open ps, $(POWER_DIR)/activity.log"; start=$$(date +%s); \
	  $(SIMULATOR) $(SIMULATOR_OPTIONS) $(POWER_SIM_OPTIONS) $(call power_tops,winslow_iq_tb,wiq_power_window) \
	    $(CHECK_RTL_DIR)/wiq_pkg.sv $(POWER_BENCH) $(SCAN_DIR)/cells.v $(SRAM_MODELS) $(power_netlists) $(POWER_TB) \
	    $(POWER_WINDOW) $$args $(NETLIST_BENCH_ARGS) $(call power_activity_options,$@,$(POWER_SCOPE),$$open) \
	    > $(POWER_DIR)/activity.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q "^POWER WINDOW open $$open ps$$" $(POWER_DIR)/activity.log \
	     || ! grep -q '^POWER WINDOW PASS' $(POWER_DIR)/activity.log || [ ! -s $@ ]; then \
	    grep -m5 -E '^POWER|BENCH FAIL' $(POWER_DIR)/activity.log || tail -10 $(POWER_DIR)/activity.log; \
	    rm -f $@; echo "FAIL  power/activity  netlist run of $$args did not cover the RTL run's window"; exit 1; fi; \
	  echo "PASS  power/activity  netlist run $$args in $$(( $$(date +%s) - start )) s:" \
	       "$$(grep -m1 '^POWER WINDOW close' $(POWER_DIR)/activity.log | cut -c14-)"

power-activity: $(POWER_SAIF)

# ---------------------------------------------------------------- breakdown

# A partition's figure is the mean over its four copies in the top's run, and
# the top counts each copy at that figure, so the partition runs first.
power_scopes_$(PARTITION) = $(foreach copy,$(POWER_COPIES),$(subst .,/,$(POWER_SCOPE))/$(copy))
power_scopes_$(TOP)       = $(subst .,/,$(POWER_SCOPE))

# A run clears its folder first, so that no table of an earlier run is left
# for the top to read.
define power_run
	@rm -rf $(POWER_DIR)/$(1)$(3) && mkdir -p $(POWER_DIR)/$(1)$(3)
	@for file in $(CHECK_BUILD)/$(1)/final.odb $(CHECK_BUILD)/$(1)/final.spef $(POWER_SAIF); do \
	  test -f $$file || { echo "FAIL  power/$(1)  no $$file"; exit 1; }; done; \
	  LEVEL=$(1) CHECK_DIR=$(CHECK_SCRIPTS) SDC_DIR=constraints/$(1) STAGE=final \
	  LIBS_TYPICAL="$(call power_libs,$(1))" DESIGN=$(CHECK_BUILD)/$(1)/final.odb SPEF=$(CHECK_BUILD)/$(1)/final.spef \
	  ACTIVITY=$(POWER_SAIF) SCOPES="$(power_scopes_$(1))" OUT_DIR=$(POWER_DIR)/$(1)$(3) \
	  PARTITION_POWER=$(POWER_DIR)/$(PARTITION)/level_power.txt FAULT=$(2) \
	  $(LAYOUT) $(CHECK_SCRIPTS)/power_breakdown.tcl > $(POWER_DIR)/$(1)$(3).log 2>&1; \
	  $(call show_check,$(POWER_DIR)/$(1)$(3).log)
endef

power-breakdown-$(PARTITION): $(POWER_SAIF)
	$(call power_run,$(PARTITION))

power-breakdown-$(TOP): $(POWER_SAIF)
	$(call power_run,$(TOP))

power-breakdown: $(POWER_SAIF)
	@failed=0; for level in $(PARTITION) $(TOP); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory power-breakdown-$$level || { failed=1; break; }; \
	done; \
	if [ $$failed -eq 0 ]; then for level in $(PARTITION) $(TOP); do echo; cat $(POWER_DIR)/$$level/summary.txt; done; fi; \
	exit $$failed

# Each case edits the loaded partition or the activity before the tables are
# made, and the breakdown must fail on the item that the case names.
POWER_CASES = $(wildcard tests/cases/power_*.tcl)

power-breakdown-cases: $(POWER_SAIF)
	@failed=0; for case in $(POWER_CASES); do \
	  log=$(POWER_DIR)/$(PARTITION)-$$(basename $$case .tcl).log; \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory power-run-case CASE=$$case > /dev/null 2>&1; \
	  $(call expect_failure,$$log,$$case) || failed=1; \
	done; exit $$failed

power-run-case:
	$(call power_run,$(PARTITION),$(CASE),-$(basename $(notdir $(CASE))))

# ---------------------------------------------------------------- own standard cells

# Release 3.0 targets for each level's own standard cells at the workload, in
# mW. Sign-off's power_mw goals hold the SRAMs and partition copies too, so
# these limits keep the split between the levels.
OWN_CELLS_LIMITS = $(PARTITION) 8.4 $(TOP) 25.6
OWN_CELLS_DIR    = $(POWER_DIR)/own-cells
OWN_CELLS_CASES  = $(wildcard tests/cases/own_cells_*.tcl)

define own_cells_run
	@mkdir -p $(OWN_CELLS_DIR)
	@CHECK_DIR=$(CHECK_SCRIPTS) POWER_DIR=$(POWER_DIR) OUT_DIR=$(OWN_CELLS_DIR) LIMITS="$(OWN_CELLS_LIMITS)" FAULT=$(1) \
	  tclsh $(CHECK_SCRIPTS)/own_cells_power.tcl > $(OWN_CELLS_DIR)/check$(2).log 2>&1; \
	  $(call show_check,$(OWN_CELLS_DIR)/check$(2).log)
endef

# The check reads the group tables of a fresh breakdown of both levels.
power-own-cells: power-breakdown
	$(call own_cells_run)

# Each case edits the last breakdown's tables, and must fail the item that its
# line "# fails ITEM" names with the text of its line "# says TEXT", so that a
# level that is already over its limit catches no case.
power-own-cells-cases:
	@test -n "$(OWN_CELLS_CASES)" || { echo "FAIL  power-own-cells-cases  no case tests/cases/own_cells_*.tcl"; exit 1; }
	@for level in $(PARTITION) $(TOP); do test -f $(POWER_DIR)/$$level/groups.tsv || \
	  { echo "FAIL  power-own-cells-cases  no $(POWER_DIR)/$$level/groups.tsv, from make power-breakdown"; exit 1; }; done
	@failed=0; for case in $(OWN_CELLS_CASES); do \
	  log=$(OWN_CELLS_DIR)/check-$$(basename $$case .tcl).log; \
	  item=$$(sed -n 's/^# fails //p' $$case); says=$$(sed -n 's/^# says //p' $$case); \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory power-own-cells-run-case CASE=$$case > /dev/null 2>&1; \
	  status=$$?; line=$$(grep -m1 "^FAIL  $$item " $$log 2> /dev/null); \
	  if [ $$status -ne 0 ] && [ -n "$$item" ] && [ -n "$$says" ] && [[ "$$line" == *"$$says"* ]]; then \
	    echo "caught $$case: $$line" | cut -c1-200; \
	  else echo "MISSED $$case"; failed=1; fi; \
	done; exit $$failed

power-own-cells-run-case:
	$(call own_cells_run,$(CASE),-$(basename $(notdir $(CASE))))

# ---------------------------------------------------------------- sign-off's figures beside

# Sign-off's power of each instance, summed by the breakdown's groups and
# units, for the run record's comparison
POWER_SIGNOFF_DIR ?= $(CHECK_BUILD)/signoff

power-compare:
	@failed=0; \
	  python3 $(CHECK_SCRIPTS)/power_compare.py $(POWER_DIR)/$(PARTITION) $(POWER_SIGNOFF_DIR)/$(PARTITION) || failed=1; \
	  python3 $(CHECK_SCRIPTS)/power_compare.py $(POWER_DIR)/$(TOP) $(POWER_SIGNOFF_DIR)/$(TOP) \
	    $(POWER_SIGNOFF_DIR)/$(PARTITION) || failed=1; \
	  exit $$failed

.PHONY: power-activity power-breakdown power-breakdown-$(PARTITION) power-breakdown-$(TOP) power-breakdown-cases \
        power-run-case power-compare power-own-cells power-own-cells-cases power-own-cells-run-case
