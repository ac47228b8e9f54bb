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

# ---------------------------------------------------------------- chain order

# Each level's chains in shift order, traced in a stage's database and held
# to the level's view. The top takes the partition's segments from the
# partition's order file of the same stage. The final stage's files are the
# hand-off's.
chain_order     = $(if $(filter final,$(2)),$(HANDOFF_DIR)/$(1)/$(1)_chains.txt,$(SCAN_DIR)/$(2)/$(1)_chains.txt)
CHAIN_ORDER_TCL = flow/common/chain_order.tcl flow/common/trace_scan.tcl flow/common/stitch.tcl flow/common/scan.tcl

# A writer that stops before its summary line fails and shows its log.
define write_chain_order
	@mkdir -p $(dir $(call chain_order,$(1),$(2))) $(SCAN_DIR)
	@LEVEL=$(1) DESIGN=$(BUILD)/$(1)/$(2).odb FLOW_DIR=flow VIEW=$(call chain_view,$(1)) \
	  PARTITION_CHAINS=$(3) CHAINS_OUT=$(call chain_order,$(1),$(2)) \
	  $(LAYOUT) flow/common/chain_order.tcl > $(SCAN_DIR)/order_$(1)_$(2).log 2>&1; \
	  status=$$$$?; grep -E '^(pass|FAIL) |passed,|^wrote ' $(SCAN_DIR)/order_$(1)_$(2).log; \
	  if ! grep -q 'passed,' $(SCAN_DIR)/order_$(1)_$(2).log; then tail -20 $(SCAN_DIR)/order_$(1)_$(2).log; exit 1; fi; \
	  exit $$$$status
endef

define chain_order_rule
$(call chain_order,$(PARTITION),$(1)): $(BUILD)/$(PARTITION)/$(1).odb $(call chain_view,$(PARTITION)) \
                                       flow/$(PARTITION)/setup.tcl $(CHAIN_ORDER_TCL)
	$(call write_chain_order,$(PARTITION),$(1))

$(call chain_order,$(TOP),$(1)): $(BUILD)/$(TOP)/$(1).odb $(call chain_view,$(TOP)) \
                                 $(call chain_order,$(PARTITION),$(1)) flow/$(TOP)/setup.tcl $(CHAIN_ORDER_TCL)
	$(call write_chain_order,$(TOP),$(1),$(call chain_order,$(PARTITION),$(1)))
endef

$(foreach stage,$(sort $(SCAN_STAGE) final),$(eval $(call chain_order_rule,$(stage))))

chain-order: $(call chain_order,$(PARTITION),$(SCAN_STAGE)) $(call chain_order,$(TOP),$(SCAN_STAGE))

# Each case breaks the final database of a level, top or partition by its
# name, or an input of the writer. The writer must fail on the item that the
# case names and leave no order file.
CHAIN_ORDER_CASES = $(wildcard tests/cases/chain_order_*.tcl)

chain-order-cases: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.odb $(call chain_view,$(level))) \
                   $(call chain_order,$(PARTITION),final)
	@mkdir -p $(SCAN_DIR)/cases
	@failed=0; for case in $(CHAIN_ORDER_CASES); do \
	  case $$(basename $$case) in chain_order_top_*) level=$(TOP) ;; *) level=$(PARTITION) ;; esac; \
	  log=$(SCAN_DIR)/cases/$$(basename $$case .tcl).log; out=$(SCAN_DIR)/cases/$$(basename $$case .tcl).txt; \
	  item=$$(sed -n 's/^set case_fails //p' $$case); \
	  LEVEL=$$level DESIGN=$(BUILD)/$$level/final.odb FLOW_DIR=flow VIEW=$(call chain_view,$$level) \
	    PARTITION_CHAINS=$(call chain_order,$(PARTITION),final) CHAINS_OUT=$$out FAULT=$$case \
	    $(LAYOUT) flow/common/chain_order.tcl > $$log 2>&1; \
	  if [ $$? -ne 0 ] && [ -n "$$item" ] && grep -q "^FAIL  $$item " $$log && [ ! -e $$out ]; then \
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

# The top-level testbench judges dec_ready, rp_ack and iss_valid a settle time
# after rst_n falls: none on the RTL. On a netlist of the top the clear reaches
# them through one flop model, so its runs here give twice that delay.
NETLIST_BENCH_ARGS = +reset_output_settle_ns=$(shell awk 'BEGIN { print 2 * $(CLOCK_TO_OUTPUT_NS) }')

$(SCAN_DIR)/cells.v: $(KIT_MODELS)
	@mkdir -p $(@D)
	@test -n "$(filter %SEQ_RVT_TT_220101.v,$(KIT_MODELS))" || { echo "no kit cell models"; exit 1; }
	@for flavour in R L SL; do for model in $(KIT_MODELS); do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
	      -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #($(CLOCK_TO_OUTPUT_NS)) (\2, /' $$model; \
	done; done > $@

# Index, length and inversion of each chain, and the scan flops to peek at,
# from the top's chain order file of the stage. A flop inside a partition is
# reached through the partition's instance.
SCAN_RUN_DIR = $(SCAN_DIR)/$(SCAN_STAGE)
SCAN_CHAINS ?= $(call chain_order,$(TOP),$(SCAN_STAGE))

$(SCAN_RUN_DIR)/chains.txt: $(SCAN_CHAINS)
	@mkdir -p $(@D)
	@awk '/^chain /{print $$2, $$6, $$8}' $< > $@
	@test -s $@ || { echo "no chain in $<"; exit 1; }

$(SCAN_RUN_DIR)/chain_peeks.sv: $(SCAN_CHAINS)
	@mkdir -p $(@D)
	@awk -v source=$< ' \
	  BEGIN {count = 0} \
	  /^chain / {chain = $$2} \
	  $$1 == "flop" { \
	    path = $$4; scope = ""; \
	    if (index(path, "/")) {scope = substr(path, 1, index(path, "/") - 1) "."; path = substr(path, index(path, "/") + 1)} \
	    peeks[count] = sprintf("      %d: begin chain = %d; position = %d; polarity = %d; value = wiq_scan_shift_tb.dut.%s\\%s .QN; end", \
	                           count, chain, $$2, $$3, scope, path); count++} \
	  END { \
	    print "// Written by mk/scan.mk from " source ", for wiq_scan_shift_tb"; \
	    print "module wiq_scan_peeks;"; \
	    print "  localparam int COUNT = " count ";"; \
	    print "  task automatic peek(input int index, output int chain, output int position, output bit polarity,"; \
	    print "                      output logic value);"; \
	    print "    case (index)"; \
	    for (i = 0; i < count; i++) print peeks[i]; \
	    print "      default: $$fatal(1, \"no scan flop %0d\", index);"; \
	    print "    endcase"; \
	    print "  endtask"; \
	    print "endmodule"}' $< > $@
	@grep -q 'COUNT = [1-9]' $@ || { echo "no scan flop in $<"; exit 1; }

SCAN_NETLISTS ?= $(BUILD)/$(TOP)/$(SCAN_STAGE).v $(BUILD)/$(PARTITION)/$(SCAN_STAGE).v
SCAN_SOURCES   = $(CHECK_RTL_DIR)/wiq_pkg.sv $(BENCH_DIR)/wiq_scan_shift_tb.sv $(SCAN_DIR)/cells.v $(SCAN_RUN_DIR)/chain_peeks.sv \
                 $(CHECK_RTL_DIR)/models/fakeregfile_32x46.sv $(CHECK_RTL_DIR)/models/fakeregfile_64x64.sv

scan-sim: $(SCAN_SOURCES) $(SCAN_NETLISTS) $(SCAN_RUN_DIR)/chains.txt
	@echo "scan shift: $(SCAN_DIR)/shift.log"
	@$(SIMULATOR) $(SIMULATOR_OPTIONS) --top wiq_scan_shift_tb $(SCAN_SOURCES) $(SCAN_NETLISTS) \
	  +chains=$(SCAN_RUN_DIR)/chains.txt > $(SCAN_DIR)/shift.log 2>&1; \
	  status=$$?; grep -E '^(chain|elements)|SCAN SHIFT' $(SCAN_DIR)/shift.log | tail -27; \
	  if [ $$status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/shift.log; then \
	    tail -20 $(SCAN_DIR)/shift.log; exit 1; fi

# The same run on a copy of the top's netlist with the scan input of the
# first flop of chain 0 tied low must fail.
$(SCAN_RUN_DIR)/cut.v: $(BUILD)/$(TOP)/$(SCAN_STAGE).v $(call chain_order,$(TOP),$(SCAN_STAGE))
	@mkdir -p $(@D)
	@flop=$$(awk '/^chain 0 /{found=1; next} found && $$1=="flop" {print $$4; exit}' $(call chain_order,$(TOP),$(SCAN_STAGE))); \
	  FLOP="$$flop" awk '$$2 == ENVIRON["FLOP"] || $$2 == "\\" ENVIRON["FLOP"] {inside=1} inside && /\.SI\(/ {sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); inside=0} {print}' $< > $@; \
	  cmp -s $< $@ && { echo "no scan input of $$flop cut"; exit 1; } || true

scan-sim-cut: $(SCAN_SOURCES) $(SCAN_RUN_DIR)/cut.v $(BUILD)/$(PARTITION)/$(SCAN_STAGE).v $(SCAN_RUN_DIR)/chains.txt
	@$(SIMULATOR) $(SIMULATOR_OPTIONS) --top wiq_scan_shift_tb $(SCAN_SOURCES) $(SCAN_RUN_DIR)/cut.v \
	  $(BUILD)/$(PARTITION)/$(SCAN_STAGE).v +chains=$(SCAN_RUN_DIR)/chains.txt > $(SCAN_DIR)/shift_cut.log 2>&1; \
	  status=$$?; grep -E '^chain  0|^elements|SCAN SHIFT' $(SCAN_DIR)/shift_cut.log; \
	  if [ $$status -ne 0 ] && grep -q 'SCAN SHIFT FAIL' $(SCAN_DIR)/shift_cut.log; then \
	    echo "cut chain caught"; else echo "cut chain MISSED"; exit 1; fi

.PHONY: scan-views chain-order chain-order-cases scan-check $(PARTITION)-scan-check $(TOP)-scan-check scan-cases scan-sim scan-sim-cut
