# -----------------------------------------------------------------------------
# timing.mk  Timing reports of the routed levels beside sign-off's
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

# ---------------------------------------------------------------- extraction against sign-off

# The flow's worst setup and hold of each mode at the slow and fast corners,
# from the mode summaries of both levels under CHECK_BUILD, beside those of a
# sign-off run under SIGNOFF_DIR. Sign-off's typical corner has no flow figure
# and stays out of the table.
SIGNOFF_DIR    ?= build/signoff
EXTRACTION_DIR ?= $(CHECKS_DIR)/extraction

# run_extraction_compare,build,sign-off folder,output folder
define run_extraction_compare
	@mkdir -p $(3)
	@python3 $(CHECK_SCRIPTS)/extraction_compare.py $(3)/compare.tsv "$(MODES)" \
	  $(foreach level,$(LEVELS),$(level) $(1)/$(level)/reports $(2)/$(level)/report.json) > $(3)/compare.log 2>&1
endef

extraction-compare:
	$(call run_extraction_compare,$(CHECK_BUILD),$(SIGNOFF_DIR),$(EXTRACTION_DIR)); \
	  status=$$?; cat $(EXTRACTION_DIR)/compare.log; \
	  grep -qE '^extraction_compare: [0-9]+ passed, [0-9]+ failed' $(EXTRACTION_DIR)/compare.log && exit $$status

# ---------------------------------------------------------------- bad inputs

# Each case edits one file of a copy of the inputs, which its line
# "# patches FILE" names, and must fail the item that its line "# fails ITEM"
# names. The unedited copy must pass first, so that a case fails by its edit.
EXTRACTION_CASES    = $(wildcard tests/cases/extraction_compare_*.sed)
EXTRACTION_CASE_DIR = $(EXTRACTION_DIR)/cases
extraction_inputs   = $(EXTRACTION_CASE_DIR)/inputs

# extraction_case_run,folder of the inputs
extraction_case_run = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory extraction-compare \
                      CHECK_BUILD=$(1)/flow SIGNOFF_DIR=$(1)/signoff EXTRACTION_DIR=$(1) > /dev/null 2>&1

extraction-compare-cases:
	@if [ -z "$(EXTRACTION_CASES)" ]; then echo "no case tests/cases/extraction_compare_*.sed"; exit 1; fi; \
	rm -rf $(EXTRACTION_CASE_DIR); \
	for level in $(LEVELS); do \
	  mkdir -p $(extraction_inputs)/flow/$$level/reports $(extraction_inputs)/signoff/$$level && \
	  cp $(foreach mode,$(MODES),$(CHECK_BUILD)/$$level/reports/mode_$(mode).txt) $(extraction_inputs)/flow/$$level/reports && \
	  cp $(SIGNOFF_DIR)/$$level/report.json $(extraction_inputs)/signoff/$$level || exit 1; \
	done; \
	$(call extraction_case_run,$(extraction_inputs)) \
	  || { echo "the unedited inputs fail: $(extraction_inputs)/compare.log"; exit 1; }; \
	failed=0; for case in $(EXTRACTION_CASES); do \
	  copy=$(EXTRACTION_CASE_DIR)/$$(basename $$case .sed); target=$$(sed -n 's/^# patches //p' $$case); \
	  mkdir -p $$copy; cp -r $(extraction_inputs)/flow $(extraction_inputs)/signoff $$copy; \
	  sed -i -f $$case $$copy/$$target; \
	  if cmp -s $(extraction_inputs)/$$target $$copy/$$target; then echo "MISSED $$case: patched nothing"; failed=1; continue; fi; \
	  $(call extraction_case_run,$$copy); \
	  $(call expect_failure,$$copy/compare.log,$$case) || failed=1; \
	done; exit $$failed

.PHONY: extraction-compare extraction-compare-cases
