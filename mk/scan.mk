# -----------------------------------------------------------------------------
# scan.mk  Scan chain checks and the shift simulation
# -----------------------------------------------------------------------------

include tools/simulate.mk

# The checks read the placed levels unless another stage is named, such as
# SCAN_STAGE=final once the levels are routed.
SCAN_STAGE ?= place
SCAN_DIR    = $(BUILD)/scan
chain_view  = $(BUILD)/$(1)/scan_chains.txt

# ---------------------------------------------------------------- chain views

# Each level's placement stitches its chains and writes their order. The top
# stitches through the partition's segments as its view gives them.
$(call chain_view,$(PARTITION)): $(BUILD)/$(PARTITION)/place.odb
$(call chain_view,$(TOP)): $(BUILD)/$(TOP)/place.odb
$(BUILD)/$(TOP)/stamps/place.sha: $(call chain_view,$(PARTITION))

scan-views: $(call chain_view,$(PARTITION)) $(call chain_view,$(TOP))

# ---------------------------------------------------------------- chain checks

# A check that stops before its summary line fails and shows its log.
define scan_check
	@mkdir -p $(SCAN_DIR)
	@LEVEL=$(1) DESIGN=$(2) FLOW_DIR=flow VIEW=$(call chain_view,$(1)) \
	  PARTITION_VIEW=$(call chain_view,$(PARTITION)) \
	  $(LAYOUT) flow/common/check_scan.tcl > $(3) 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL|note) |passed,' $(3); \
	  if ! grep -q 'passed,' $(3); then tail -20 $(3); exit 1; fi; exit $$status
endef

$(PARTITION)-scan-check: $(BUILD)/$(PARTITION)/$(SCAN_STAGE).odb $(call chain_view,$(PARTITION))
	$(call scan_check,$(PARTITION),$<,$(SCAN_DIR)/check_$(PARTITION).log)

$(TOP)-scan-check: $(BUILD)/$(TOP)/$(SCAN_STAGE).odb $(call chain_view,$(TOP)) $(call chain_view,$(PARTITION))
	$(call scan_check,$(TOP),$<,$(SCAN_DIR)/check_$(TOP).log)

scan-check: $(PARTITION)-scan-check $(TOP)-scan-check

# Each case breaks the chains of a placed level, top or partition by its
# name, and the check must fail on the item that the case names.
SCAN_CASES = $(wildcard tests/cases/scan_*.tcl)

scan-cases: $(foreach level,$(LEVELS),$(BUILD)/$(level)/place.odb $(call chain_view,$(level)))
	@mkdir -p $(SCAN_DIR)
	@failed=0; for case in $(SCAN_CASES); do \
	  case $$(basename $$case) in scan_top_*) level=$(TOP) ;; *) level=$(PARTITION) ;; esac; \
	  log=$(SCAN_DIR)/$$(basename $$case .tcl).log; \
	  item=$$(sed -n 's/^set case_fails //p' $$case); \
	  LEVEL=$$level DESIGN=$(BUILD)/$$level/place.odb FLOW_DIR=flow VIEW=$(BUILD)/$$level/scan_chains.txt \
	    PARTITION_VIEW=$(call chain_view,$(PARTITION)) FAULT=$$case $(LAYOUT) flow/common/check_scan.tcl > $$log 2>&1; \
	  if [ $$? -ne 0 ] && [ -n "$$item" ] && grep -q "^FAIL  $$item " $$log; then \
	    echo "caught $$case: $$(grep "^FAIL  $$item " $$log | cut -c1-150)"; \
	  else echo "MISSED $$case"; failed=1; fi; \
	done; exit $$failed

# ---------------------------------------------------------------- shift simulation

# The kit's cell models for each threshold flavour. Flops and latches get a
# small clock-to-output delay, because without one a flop behind a clock gate
# or tree buffer sees its neighbour's new value in the same time step.
KIT_MODELS  = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) \
              $(PLATFORM_DIR)/verilog/stdcell/empty.v
CLOCK_TO_OUTPUT_NS = 0.1

$(SCAN_DIR)/cells.v: $(KIT_MODELS)
	@mkdir -p $(@D)
	@test -n "$(filter %SEQ_RVT_TT_220101.v,$(KIT_MODELS))" || { echo "no kit cell models"; exit 1; }
	@for flavour in R L SL; do for model in $(KIT_MODELS); do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
	      -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #($(CLOCK_TO_OUTPUT_NS)) (\2, /' $$model; \
	done; done > $@

# index, length and inversion of each chain, from the top's view
$(SCAN_DIR)/chains.txt: $(call chain_view,$(TOP))
	@mkdir -p $(@D)
	@awk '/^chain /{print $$2, $$6, $$8}' $< > $@
	@test -s $@ || { echo "no chain in $<"; exit 1; }

SCAN_NETLISTS = $(BUILD)/$(TOP)/$(SCAN_STAGE).v $(BUILD)/$(PARTITION)/$(SCAN_STAGE).v
SCAN_SOURCES  = rtl/wiq_pkg.sv tb/wiq_scan_shift_tb.sv $(SCAN_DIR)/cells.v \
                rtl/models/fakeregfile_32x46.sv rtl/models/fakeregfile_64x64.sv

scan-sim: $(SCAN_SOURCES) $(SCAN_NETLISTS) $(SCAN_DIR)/chains.txt
	@echo "scan shift: $(SCAN_DIR)/shift.log"
	@$(SIMULATOR) $(SIMULATOR_OPTIONS) --top wiq_scan_shift_tb $(SCAN_SOURCES) $(SCAN_NETLISTS) \
	  +chains=$(SCAN_DIR)/chains.txt > $(SCAN_DIR)/shift.log 2>&1; \
	  status=$$?; grep -E '^chain|SCAN SHIFT' $(SCAN_DIR)/shift.log | tail -26; \
	  if [ $$status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/shift.log; then \
	    tail -20 $(SCAN_DIR)/shift.log; exit 1; fi

# The same run on a copy of the top's netlist with the scan input of the
# first flop of chain 0 tied low must fail.
$(SCAN_DIR)/cut.v: $(BUILD)/$(TOP)/$(SCAN_STAGE).v $(call chain_view,$(TOP))
	@mkdir -p $(@D)
	@flop=$$(awk '/^chain 0 /{found=1; next} found && $$1=="flop" {print $$2; exit}' $(call chain_view,$(TOP))); \
	  FLOP="$$flop" awk '$$2 == ENVIRON["FLOP"] || $$2 == "\\" ENVIRON["FLOP"] {inside=1} inside && /\.SI\(/ {sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); inside=0} {print}' $< > $@; \
	  cmp -s $< $@ && { echo "no scan input of $$flop cut"; exit 1; } || true

scan-sim-cut: $(SCAN_SOURCES) $(SCAN_DIR)/cut.v $(BUILD)/$(PARTITION)/$(SCAN_STAGE).v $(SCAN_DIR)/chains.txt
	@$(SIMULATOR) $(SIMULATOR_OPTIONS) --top wiq_scan_shift_tb $(SCAN_SOURCES) $(SCAN_DIR)/cut.v \
	  $(BUILD)/$(PARTITION)/$(SCAN_STAGE).v +chains=$(SCAN_DIR)/chains.txt > $(SCAN_DIR)/shift_cut.log 2>&1; \
	  status=$$?; grep -E '^chain  0|SCAN SHIFT' $(SCAN_DIR)/shift_cut.log; \
	  if [ $$status -ne 0 ] && grep -q 'SCAN SHIFT FAIL' $(SCAN_DIR)/shift_cut.log; then \
	    echo "cut chain caught"; else echo "cut chain MISSED"; exit 1; fi

.PHONY: scan-views scan-check $(PARTITION)-scan-check $(TOP)-scan-check scan-cases scan-sim scan-sim-cut
