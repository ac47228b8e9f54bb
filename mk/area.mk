# -----------------------------------------------------------------------------
# area.mk  Cells and area that each flow stage adds, by kind
# -----------------------------------------------------------------------------

# Every stage of both levels under CHECK_BUILD, from the synthesized netlist
# to the final database, is read once and compared with the stage before it.
AREA_DIR    ?= $(CHECKS_DIR)/area
AREA_STAGES  = synth $(STAGES) $(PARTITION_STAGES)

# The top reads its partitions as the abstract of the partition's own build.
area_macro_lefs = $(MEMORY_LEFS) $(if $(filter $(TOP),$(1)),$(CHECK_BUILD)/$(PARTITION)/abstract/$(PARTITION).lef)

# ---------------------------------------------------------------- one stage

# A stage whose database is missing, or whose session ends without its
# summary line or with a failure, fails and leaves no list, so that the
# tables after it fail too.
define area_stage
	list=$(AREA_DIR)/$(1)/cells_$(2).tsv; log=$(AREA_DIR)/$(1)/$(2)$(4).log; rm -f $$list; \
	if [ $(2) = synth ]; then input=$(CHECK_BUILD)/$(1)/synth/$(1).v; else input=$(CHECK_BUILD)/$(1)/$(2).odb; fi; \
	if [ ! -f $$input ]; then echo "FAIL  area/database  $(1) $(2): no $$input"; false; \
	else \
	  LEVEL=$(1) STAGE=$(2) CHECK_DIR=$(CHECK_SCRIPTS) OUT_DIR=$(AREA_DIR)/$(1) DESIGN=$$input NETLIST=$$input \
	  MACRO_LEFS="$(call area_macro_lefs,$(1))" FAULT=$(3) $(LAYOUT) $(CHECK_SCRIPTS)/area_stage.tcl > $$log 2>&1; \
	  status=$$?; grep '^FAIL' $$log; \
	  if [ $$status -ne 0 ] || ! grep -qE '^area_stage: [0-9]+ passed, 0 failed' $$log; then \
	    rm -f $$list; echo "FAIL  area/stage  $(1) $(2), $$log"; tail -3 $$log; false; fi; \
	fi
endef

# ---------------------------------------------------------------- all stages and the tables

area-breakdown:
	@mkdir -p $(foreach level,$(LEVELS),$(AREA_DIR)/$(level))
	@failed=0; \
	$(foreach level,$(LEVELS),$(foreach stage,$(AREA_STAGES),{ $(call area_stage,$(level),$(stage)); } || failed=1;)) \
	OUT_DIR=$(AREA_DIR) LEVELS="$(LEVELS)" STAGES="$(AREA_STAGES)" CHECK_BUILD=$(CHECK_BUILD) CHECK_DIR=$(CHECK_SCRIPTS) \
	  $(LAYOUT) $(CHECK_SCRIPTS)/area_breakdown.tcl > $(AREA_DIR)/breakdown.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|note) ' $(AREA_DIR)/breakdown.log; \
	if ! grep -qE '^area_breakdown: [0-9]+ passed, [0-9]+ failed' $(AREA_DIR)/breakdown.log; then \
	  tail -15 $(AREA_DIR)/breakdown.log; status=1; fi; \
	if [ $$status -eq 0 ] && [ $$failed -eq 0 ]; then cat $(AREA_DIR)/summary.txt; fi; \
	test $$status -eq 0 && test $$failed -eq 0

# ---------------------------------------------------------------- bad inputs

# Each case edits the placed partition and must fail the item that its line
# "# fails ITEM" names. A build with no databases must fail on each of them.
AREA_CASES = $(wildcard tests/cases/area_*.tcl)

area-breakdown-cases:
	@mkdir -p $(AREA_DIR)/cases/$(PARTITION) $(AREA_DIR)/cases/empty
	@failed=0; for case in $(AREA_CASES); do \
	  name=$$(basename $$case .tcl); \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory area-stage-case AREA_DIR=$(AREA_DIR)/cases \
	    CASE=$$case CASE_NAME=$$name > /dev/null 2>&1; \
	  $(call expect_failure,$(AREA_DIR)/cases/$(PARTITION)/place-$$name.log,$$case) || failed=1; \
	done; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory area-breakdown AREA_DIR=$(AREA_DIR)/cases/missing \
	  CHECK_BUILD=$(AREA_DIR)/cases/empty > $(AREA_DIR)/cases/missing.log 2>&1; status=$$?; \
	count=$$(grep -c '^FAIL  area/database ' $(AREA_DIR)/cases/missing.log); \
	if [ $$status -ne 0 ] && [ $$count -eq $(words $(foreach level,$(LEVELS),$(AREA_STAGES))) ] \
	   && grep -q '^FAIL  area/lists ' $(AREA_DIR)/cases/missing.log; then \
	  echo "caught a build with no databases: $$count stages failed, and the tables"; \
	else echo "MISSED a build with no databases, $(AREA_DIR)/cases/missing.log"; failed=1; fi; \
	exit $$failed

area-stage-case:
	@$(call area_stage,$(PARTITION),place,$(CASE),-$(CASE_NAME))

# ---------------------------------------------------------------- pictures

# Both final databases with each cell coloured by the kind that its level's
# list of the final stage gives it, for the run record
ADDED_PICTURE_LEFS = $(CELL_LEFS) $(MEMORY_LEFS) $(CHECK_BUILD)/$(PARTITION)/abstract/$(PARTITION).lef

added-images:
	@mkdir -p runs/images
	@$(foreach level,$(LEVELS),$(PYTHON_EXE) $(CHECK_SCRIPTS)/added_picture.py $(CHECK_BUILD)/$(level)/final.def \
	  $(AREA_DIR)/$(level)/cells_final.tsv runs/images/$(level)_added.png 900 $(ADDED_PICTURE_LEFS) &&) true

.PHONY: area-breakdown area-breakdown-cases area-stage-case added-images
