# -----------------------------------------------------------------------------
# spares.mk  Spare cell lists of the hand-off
# -----------------------------------------------------------------------------

# Each level's spare cells with master, location, orientation, tie net and
# cluster, from its final database, and a count by master with the area.
spare_list = $(HANDOFF_DIR)/$(1)/$(1)_spares.txt

# A writer that stops before its summary line fails, shows its log and
# leaves no list.
define spare_list_rule
$(call spare_list,$(1)): $(BUILD)/$(1)/final.odb flow/$(1)/setup.tcl flow/common/spares.tcl flow/common/spare_list.tcl
	@mkdir -p $$(@D) $(BUILD)/$(1)/logs
	@LEVEL=$(1) DESIGN=$$< FLOW_DIR=flow SPARES_OUT=$$@ \
	  $(LAYOUT) flow/common/spare_list.tcl > $(BUILD)/$(1)/logs/spare_list.log 2>&1; \
	  status=$$$$?; grep -E '^(pass|FAIL) |passed,|^wrote ' $(BUILD)/$(1)/logs/spare_list.log; \
	  if ! grep -q 'passed,' $(BUILD)/$(1)/logs/spare_list.log; then tail -20 $(BUILD)/$(1)/logs/spare_list.log; exit 1; fi; \
	  exit $$$$status
endef

$(foreach level,$(LEVELS),$(eval $(call spare_list_rule,$(level))))

spare-lists: $(foreach level,$(LEVELS),$(call spare_list,$(level)))

.PHONY: spare-lists

# ---------------------------------------------------------------- stage guard

# Every stage from placement on fails where a spare cell is lost or moved.
# Each case edits the placed partition so, and the guard must fail.
SPARE_GUARD_CASES = $(wildcard tests/cases/spares_guard_*.tcl)

spare-guard-cases: $(BUILD)/$(PARTITION)/place.odb flow/common/spare_guard.tcl
	@LEVEL=$(PARTITION) DESIGN=$< FLOW_DIR=flow $(LAYOUT) flow/common/spare_guard.tcl \
	  > $(BUILD)/$(PARTITION)/logs/spare_guard.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q '^pass  spares/guard' $(BUILD)/$(PARTITION)/logs/spare_guard.log; then \
	    tail -5 $(BUILD)/$(PARTITION)/logs/spare_guard.log; echo "FAIL  spare-guard  on the placed partition"; exit 1; fi
	@failed=0; for case in $(SPARE_GUARD_CASES); do \
	  log=$(BUILD)/$(PARTITION)/logs/$$(basename $$case .tcl).log; \
	  LEVEL=$(PARTITION) DESIGN=$< FLOW_DIR=flow FAULT=$$case $(LAYOUT) flow/common/spare_guard.tcl > $$log 2>&1; \
	  if [ $$? -ne 0 ] && grep -q '^FAIL  spares/guard' $$log; then echo "caught $$case: $$(grep '^FAIL' $$log | cut -c1-150)"; \
	  else echo "MISSED $$case"; failed=1; fi; done; exit $$failed

.PHONY: spare-guard-cases
