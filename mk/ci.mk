# -----------------------------------------------------------------------------
# ci.mk  Checks of every landing
# -----------------------------------------------------------------------------

include tools/equivalence.mk

SIGNOFF     ?= signoff
CI_FUNCTION ?= lock,design,bench,mutants,coverage

# The steps run in five streams side by side, each stream's steps in order,
# and share the machine's cores: sign-off's jobs in the two function streams
# and the layout tool's threads in the partition's stream.
TOP_FUNCTION_JOBS       ?= 6
PARTITION_FUNCTION_JOBS ?= 4
CI_SIGNOFF = $(BUILD)/signoff-ci
CI_LOGS    = $(BUILD)/ci/logs

CI_STREAMS = "function-$(TOP)" \
             "function-$(PARTITION)" \
             "tap-mutants scan-en-cases scoreboard-clear-cases" \
             "flow-$(PARTITION) equivalence-$(PARTITION) plan-$(PARTITION) scan-$(PARTITION) early-$(PARTITION)" \
             "early-$(TOP)"
CI_STEPS = lock $(foreach stream,$(CI_STREAMS),$(subst ",,$(stream)))

# Each step is a target of its own. A failing step fails the run, and the
# steps after it still run and are counted. Logs are shown in step order.
ci:
	@mkdir -p $(CI_LOGS); rm -f $(CI_LOGS)/*; start=$$(date +%s); \
	run_step() { \
	  if $(MAKE) --no-print-directory ci-$$1 > $(CI_LOGS)/$$1.log 2>&1; then echo passed > $(CI_LOGS)/$$1.status; \
	  else echo FAILED > $(CI_LOGS)/$$1.status; fi; \
	  echo "$$(( $$(date +%s) - start )) s" > $(CI_LOGS)/$$1.time; }; \
	run_step lock; \
	for stream in $(CI_STREAMS); do \
	  ( for step in $$stream; do run_step $$step; done ) & \
	done; wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "---- $$step"; cat $(CI_LOGS)/$$step.log; \
	  status=$$(cat $(CI_LOGS)/$$step.status 2>/dev/null || echo FAILED); \
	  echo "---- $$step $$status, done at $$(cat $(CI_LOGS)/$$step.time 2>/dev/null)"; \
	  if [ "$$status" = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed" | tee $(BUILD)/ci/summary.txt; \
	test $$failed -eq 0

# ---------------------------------------------------------------- lock

ci-lock:
	$(SIGNOFF) lock

# ---------------------------------------------------------------- bench

ci-function-$(TOP):
	$(SIGNOFF) run signoff/$(TOP).toml --only $(CI_FUNCTION) -j $(TOP_FUNCTION_JOBS) --out $(CI_SIGNOFF)-$(TOP)

ci-function-$(PARTITION):
	$(SIGNOFF) run signoff/$(PARTITION).toml --only $(CI_FUNCTION) -j $(PARTITION_FUNCTION_JOBS) \
	  --out $(CI_SIGNOFF)-$(PARTITION)

# The TAP's mutants, each of which a TAP run or its unit bench must catch, the
# bench's scan_en assertion on a bad input, and the wakeup run on partitions
# that leave the destinations of untaken slots ready

ci-tap-mutants: tap-mutants

ci-scan-en-cases: scan-en-cases

ci-scoreboard-clear-cases: scoreboard-clear-cases

# ---------------------------------------------------------------- partition flow

# The partition runs through global placement and legalization, and its
# placed netlist is proved equal to the RTL.
ci-flow-$(PARTITION): $(PARTITION)-place $(PARTITION)-detail_place

ci-equivalence-$(PARTITION): $(PARTITION)-equivalence

# The placed partition is held to the floorplan targets, the spare cells'
# reach among them, and each floorplan case must fail; its stitched chains
# are traced.
ci-plan-$(PARTITION): $(PARTITION)-check check-cases spare-guard-cases

ci-scan-$(PARTITION): $(PARTITION)-scan-check

# ---------------------------------------------------------------- early sign-off

# The partition is judged on its placed layout, and the top, which CI does
# not place, on its synthesized netlist.
ci-early-$(PARTITION): $(BUILD)/$(PARTITION)/place.def
	$(SIGNOFF) run signoff/$(PARTITION).toml --early $< -j $(THREADS) --out $(CI_SIGNOFF)-$(PARTITION)-early

# The flow's top synthesis reads the views of the routed partition, which CI
# does not build. CI synthesizes the top on its own, with the partition as a
# black box without timing arcs, which the early run accepts.
CI_TOP_SYNTH = $(BUILD)/ci/$(TOP)/synth

$(CI_TOP_SYNTH)/$(TOP).v: $(RTL_FILES) tools/synth.tcl $(call sdc_file,$(TOP)) $(MEMORY_LIBS)
	@mkdir -p $(@D)
	@echo "$(TOP) synth: $(@D)/synth.log"
	@LEVEL=$(TOP) SYNTH_DIR=$(@D) SDC_FILE=$(call sdc_file,$(TOP)) \
	RTL_FILES="$(RTL_FILES)" BLACK_BOXES="$(black_boxes_$(TOP))" \
	CELL_LIBS="$(call cell_libs,slow)" MACRO_LIBS="$(MEMORY_LIBS)" \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SLVT_PRICE=$(SLVT_PRICE) \
	  $(SYNTHESIS) > $(@D)/synth.log 2>&1 || { rm -f $@; tail -20 $(@D)/synth.log; exit 1; }

ci-early-$(TOP): $(CI_TOP_SYNTH)/$(TOP).v
	$(SIGNOFF) run signoff/$(TOP).toml --early $< -j $(THREADS) --out $(CI_SIGNOFF)-$(TOP)-early

.PHONY: ci ci-lock $(addprefix ci-,$(CI_STEPS))
