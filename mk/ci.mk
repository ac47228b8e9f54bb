# -----------------------------------------------------------------------------
# ci.mk  Checks of every landing
# -----------------------------------------------------------------------------

# Each step is a target of its own. A failing step fails the run, and the
# steps after it still run and are counted.

include tools/eqcheck.mk

SIGNOFF     ?= signoff
CI_FUNCTION ?= lock,design,bench
CI_SIGNOFF   = $(BUILD)/signoff-ci

CI_STEPS = lock \
           function-$(TOP) function-$(PARTITION) \
           flow-$(PARTITION) eqcheck-$(PARTITION) plan-$(PARTITION) \
           early-$(PARTITION) early-$(TOP)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "---- $$step"; \
	  if $(MAKE) --no-print-directory ci-$$step; then \
	    passed=$$((passed + 1)); echo "---- $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "---- $$step FAILED"; \
	  fi; \
	done; \
	mkdir -p $(BUILD)/ci; \
	echo "$$passed passed, $$failed failed" | tee $(BUILD)/ci/summary.txt; \
	test $$failed -eq 0

# ---------------------------------------------------------------- lock

ci-lock:
	$(SIGNOFF) lock

# ---------------------------------------------------------------- bench

ci-function-$(TOP):
	$(SIGNOFF) run signoff/$(TOP).toml --only $(CI_FUNCTION) -j $(THREADS) --out $(CI_SIGNOFF)-$(TOP)

ci-function-$(PARTITION):
	$(SIGNOFF) run signoff/$(PARTITION).toml --only $(CI_FUNCTION) -j $(THREADS) --out $(CI_SIGNOFF)-$(PARTITION)

# ---------------------------------------------------------------- partition flow

# The partition runs through global placement, and its last netlist is
# proved equal to the RTL.
ci-flow-$(PARTITION): $(PARTITION)-place

ci-eqcheck-$(PARTITION): $(PARTITION)-eqcheck

ci-plan-$(PARTITION): $(PARTITION)-check

# ---------------------------------------------------------------- early sign-off

# The partition is judged on its placed layout, and the top, which CI does
# not place, on its synthesized netlist.
ci-early-$(PARTITION): $(BUILD)/$(PARTITION)/place.def
	$(SIGNOFF) run signoff/$(PARTITION).toml --early $< -j $(THREADS) --out $(CI_SIGNOFF)-$(PARTITION)-early

ci-early-$(TOP): $(BUILD)/$(TOP)/synth/$(TOP).v
	$(SIGNOFF) run signoff/$(TOP).toml --early $< -j $(THREADS) --out $(CI_SIGNOFF)-$(TOP)-early

.PHONY: ci ci-lock $(addprefix ci-,$(CI_STEPS))
