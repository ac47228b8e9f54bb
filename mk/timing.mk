# -----------------------------------------------------------------------------
# timing.mk  Port paths into the partition's clock gate enables
# -----------------------------------------------------------------------------

# Each mode and corner of the routed partition is timed in a session of its
# own on the flow's extraction. The report fails where a gate of the plan
# has no timed path from the group bus.
GATE_MODES    = func capture mbist
GATE_CORNERS  = slow fast
GATE_PORTS    = grp_*
GATE_REQUIRED = u_input.u_group_gate.u_cell

# GATE_PARASITICS may name another extraction of the same database, such as
# sign-off's, and GATE_REPORTS and GATE_LOGS other folders for its output.
GATE_PARASITICS ?= $(FINAL).spef
GATE_REPORTS    ?= $(BUILD)/$(PARTITION)/reports
gate_report = $(GATE_REPORTS)/gates_$(1)_$(2).txt
GATE_LOGS       ?= $(BUILD)/$(PARTITION)/logs
gate_log    = $(GATE_LOGS)/gates_$(1)_$(2).log

# run_gate_report,mode,corner,constraints,report,log
define run_gate_report
	@mkdir -p $(dir $(4)) $(dir $(5))
	@$(call stage_environment,$(PARTITION),gates_$(1)_$(2)) MODE=$(1) CORNER=$(2) MODE_SDC=$(3) \
	  PARASITICS=$(GATE_PARASITICS) GATE_PORTS='$(GATE_PORTS)' GATE_REQUIRED='$(GATE_REQUIRED)' REPORT=$(4) \
	  $(LAYOUT) $(LAYOUT_LOG) $(5) flow/common/gate_report.tcl > /dev/null 2>&1
endef

define gate_report_rule
$(call gate_report,$(1),$(2)): $(FINAL).odb $(GATE_PARASITICS) constraints/$(PARTITION)/$(1).sdc \
                               constraints/$(PARTITION)/common.sdc flow/common/gate_report.tcl \
                               flow/$(PARTITION)/setup.tcl $(COMMON_TCL)
	@echo "$(PARTITION) gates $(1) $(2): $(call gate_log,$(1),$(2))"
	$(call run_gate_report,$(1),$(2),constraints/$(PARTITION)/$(1).sdc,$(call gate_report,$(1),$(2)),$(call gate_log,$(1),$(2))) \
	  || { rm -f $$@; grep '^FAIL' $(call gate_log,$(1),$(2)); tail -5 $(call gate_log,$(1),$(2)); exit 1; }
	@if grep -E '$(LAYOUT_FAULTS)' $(call gate_log,$(1),$(2)); then rm -f $$@; exit 1; fi
	@cat $$@
endef

$(foreach mode,$(GATE_MODES),$(foreach corner,$(GATE_CORNERS),$(eval $(call gate_report_rule,$(mode),$(corner)))))

gate-paths: $(foreach mode,$(GATE_MODES),$(foreach corner,$(GATE_CORNERS),$(call gate_report,$(mode),$(corner))))

# ---------------------------------------------------------------- bad input

# The functional constraints with the group enable cut from the group bus:
# the report must fail on the group gate.
GATE_CASE_DIR = $(BUILD)/$(PARTITION)/gate_case

gate-paths-case: $(FINAL).odb $(FINAL).spef flow/common/gate_report.tcl
	@mkdir -p $(GATE_CASE_DIR)
	@printf 'source %s\nset_false_path -from [get_ports grp_valid] -to [get_pins %s/ENA]\n' \
	  $(abspath constraints/$(PARTITION)/func.sdc) $(GATE_REQUIRED) > $(GATE_CASE_DIR)/func_cut.sdc
	$(call run_gate_report,func,slow,$(GATE_CASE_DIR)/func_cut.sdc,$(GATE_CASE_DIR)/gates.txt,$(GATE_CASE_DIR)/gates.log); \
	  status=$$?; line=$$(grep '^FAIL  gate $(GATE_REQUIRED):' $(GATE_CASE_DIR)/gates.log); \
	  if [ $$status -ne 0 ] && [ -n "$$line" ]; then echo "caught the cut group enable: $$line"; \
	  else echo "MISSED the cut group enable"; exit 1; fi

.PHONY: gate-paths gate-paths-case
