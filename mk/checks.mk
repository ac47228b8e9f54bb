# -----------------------------------------------------------------------------
# checks.mk  The project's own checks beside sign-off
# -----------------------------------------------------------------------------

include tools/simulate.mk
include tools/checks.mk

# The checks read the levels under CHECK_BUILD and write under CHECKS_DIR.
CHECK_BUILD  ?= $(BUILD)
CHECKS_DIR   ?= $(BUILD)/checks
CHECK_SCRIPTS = checks

# Each check reads the newest stage that a level has reached, unless
# CHECK_STAGE names one.
CHECK_STAGES = final eco route global_route clock detail_place place

define newest_stage
$$(if [ -n "$(CHECK_STAGE)" ]; then echo $(CHECK_STAGE); else \
   for stage in $(CHECK_STAGES); do if [ -f $(CHECK_BUILD)/$(1)/$$stage.$(2) ]; then echo $$stage; break; fi; done; fi)
endef

# Environment of a check session on one level
define check_environment
LEVEL=$(1) CHECK_DIR=$(CHECK_SCRIPTS) SDC_DIR=constraints/$(1) \
LIBS_SLOW="$(call cell_libs,slow) $(call macro_libs_$(1),slow)" \
LIBS_TYPICAL="$(call cell_libs,typical) $(call macro_libs_$(1),typical)" \
LIBS_FAST="$(call cell_libs,fast) $(call macro_libs_$(1),fast)"
endef

# A check passes only on exit 0 with its summary line. It prints its verdict
# lines, and the end of its log when it stopped early.
define show_check
	status=$$?; grep -E '^(PASS|FAIL|note) |^[a-z_]+: ' $(1) | grep -v '^\[' ; \
	if ! grep -qE '^[a-z_]+: [0-9]+ passed, [0-9]+ failed' $(1); then tail -15 $(1); exit 1; fi; exit $$status
endef

# Each case must make its check fail on the item that the case names in a
# line "# fails ITEM".
define expect_failure
	status=$$?; item=$$(sed -n 's/^# fails //p' $(2)); \
	if [ $$status -ne 0 ] && [ -n "$$item" ] && grep -q "^FAIL  $$item " $(1); then \
	  echo "caught $(2): $$(grep "^FAIL  $$item " $(1) | head -1 | cut -c1-160)"; \
	else echo "MISSED $(2)"; false; fi
endef

# ================================================================ four-state reset simulation

XCHECK_DIR   = $(CHECKS_DIR)/xcheck
XCHECK_TB    = $(BENCH_DIR)/wiq_reset_x_tb.sv
SRAM_MODELS  = $(CHECK_RTL_DIR)/models/fakeregfile_32x46.sv $(CHECK_RTL_DIR)/models/fakeregfile_64x64.sv
XCHECK_RTL   = $(CHECK_RTL_FILES) $(CHECK_RTL_DIR)/models/ICGx1_ASAP7_75t_R.sv $(SRAM_MODELS)

define xcheck_run
	@mkdir -p $(XCHECK_DIR)
	@echo "xcheck: $(2)"
	@$(SIMULATOR) $(SIMULATOR_OPTIONS) $(XCHECK_OPTIONS) --top wiq_reset_x_tb $(1) $(XCHECK_TB) > $(3) 2>&1; \
	  status=$$?; grep -E '^unknown|^watched|XCHECK' $(3) | sed 's/^ERROR: [^ ]* //'; \
	  if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' $(3); then \
	    grep -q 'XCHECK' $(3) || tail -15 $(3); echo "FAIL  xcheck  $(2)"; exit 1; fi; \
	  echo "PASS  xcheck  $(2)"
endef

xcheck-rtl: $(XCHECK_RTL) $(XCHECK_TB)
	$(call xcheck_run,$(XCHECK_RTL),read RTL,$(XCHECK_DIR)/rtl.log)

# The netlists of the newest stage that each level has written, with the
# kit's cell models of the scan simulation and the project's SRAM models.
xcheck-netlist: $(XCHECK_TB) $(SCAN_DIR)/cells.v
	@top=$(call newest_stage,$(TOP),v); partition=$(call newest_stage,$(PARTITION),v); \
	  if [ -z "$$top" ] || [ -z "$$partition" ]; then echo "FAIL  xcheck  no netlist of both levels"; exit 1; fi; \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory xcheck-netlist-run \
	    XCHECK_NETLISTS="$(CHECK_BUILD)/$(TOP)/$$top.v $(CHECK_BUILD)/$(PARTITION)/$$partition.v" \
	    XCHECK_STAGE="read netlists $(TOP) $$top, $(PARTITION) $$partition"

xcheck-netlist-run:
	$(call xcheck_run,$(CHECK_RTL_DIR)/wiq_pkg.sv $(SCAN_DIR)/cells.v $(SRAM_MODELS) $(XCHECK_NETLISTS),$(XCHECK_STAGE),$(XCHECK_DIR)/netlist.log)

xcheck: xcheck-rtl xcheck-netlist

# Each case is a sed script on one RTL file, which the line "# patches FILE"
# names, and must leave a control output unknown.
XCHECK_CASES = $(wildcard tests/cases/xcheck_*.sed)

xcheck-cases: $(XCHECK_RTL) $(XCHECK_TB)
	@mkdir -p $(XCHECK_DIR)/cases
	@failed=0; for case in $(XCHECK_CASES); do \
	  name=$$(basename $$case .sed); target=$$(sed -n 's/^# patches //p' $$case); \
	  copy=$(XCHECK_DIR)/cases/$$name.sv; log=$(XCHECK_DIR)/$$name.log; \
	  sed -f $$case $$target > $$copy; \
	  if cmp -s $$target $$copy; then echo "MISSED $$case: patched nothing"; failed=1; continue; fi; \
	  files=$$(for file in $(XCHECK_RTL); do if [ $$file = $$target ]; then echo $$copy; else echo $$file; fi; done); \
	  $(SIMULATOR) $(SIMULATOR_OPTIONS) $(XCHECK_OPTIONS) --top wiq_reset_x_tb $$files $(XCHECK_TB) > $$log 2>&1; \
	  if [ $$? -ne 0 ] && grep -q 'XCHECK FAIL' $$log; then \
	    echo "caught $$case: $$(grep -m1 '^unknown' $$log)"; \
	  else echo "MISSED $$case"; failed=1; fi; \
	done; exit $$failed

.PHONY: xcheck xcheck-rtl xcheck-netlist xcheck-netlist-run xcheck-cases

# ================================================================ static IR drop

IR_DIR = $(CHECKS_DIR)/ir

# The partition runs first, since the top counts each copy with its power.
define ir_run
	@mkdir -p $(IR_DIR)/$(1)
	@stage=$(call newest_stage,$(1),odb); \
	  if [ -z "$$stage" ]; then echo "FAIL  ir  $(1) has no database"; exit 1; fi; \
	  $(call check_environment,$(1)) STAGE=$$stage DESIGN=$(CHECK_BUILD)/$(1)/$$stage.odb OUT_DIR=$(IR_DIR)/$(1)$(3) \
	  BUMPS=$(CHECK_BUILD)/$(TOP)/reports/bumps.txt PARTITION_POWER=$(IR_DIR)/$(PARTITION)/capture_power.txt \
	  FAULT=$(2) $(LAYOUT) $(CHECK_SCRIPTS)/ir_drop.tcl > $(IR_DIR)/$(1)$(3).log 2>&1; \
	  $(call show_check,$(IR_DIR)/$(1)$(3).log)
endef

ir-$(PARTITION):
	$(call ir_run,$(PARTITION))

# The top reads the power that the partition's last run wrote, whether that
# run passed or not.
ir-$(TOP):
	$(call ir_run,$(TOP))

ir:
	@failed=0; for level in $(PARTITION) $(TOP); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory ir-$$level || failed=1; done; exit $$failed

IR_CASES = $(wildcard tests/cases/ir_*.tcl)

ir-cases:
	@failed=0; for case in $(IR_CASES); do \
	  case $$(basename $$case) in ir_top_*) level=$(TOP) ;; *) level=$(PARTITION) ;; esac; \
	  log=$(IR_DIR)/$$level-$$(basename $$case .tcl).log; \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory ir-run-case LEVEL_OF_CASE=$$level CASE=$$case > /dev/null 2>&1; \
	  $(call expect_failure,$$log,$$case) || failed=1; \
	done; exit $$failed

ir-run-case:
	$(call ir_run,$(LEVEL_OF_CASE),$(CASE),-$(basename $(notdir $(CASE))))

.PHONY: ir ir-$(PARTITION) ir-$(TOP) ir-cases ir-run-case

# ================================================================ targets beside sign-off

TARGETS_DIR = $(CHECKS_DIR)/targets

define targets_run
	@mkdir -p $(TARGETS_DIR)/$(1)
	@stage=$(call newest_stage,$(1),odb); \
	  if [ -z "$$stage" ]; then echo "FAIL  targets  $(1) has no database"; exit 1; fi; \
	  $(call check_environment,$(1)) STAGE=$$stage DESIGN=$(CHECK_BUILD)/$(1)/$$stage.odb \
	  SPEF=$(CHECK_BUILD)/$(1)/$$stage.spef OUT_DIR=$(TARGETS_DIR)/$(1)$(3) \
	  FAULT=$(2) $(LAYOUT) $(CHECK_SCRIPTS)/targets.tcl > $(TARGETS_DIR)/$(1)$(3).log 2>&1; \
	  $(call show_check,$(TARGETS_DIR)/$(1)$(3).log)
endef

targets-$(PARTITION):
	$(call targets_run,$(PARTITION))

# The top has no clock items here, since flat timing judges its trees.
targets-$(TOP):
	$(call targets_run,$(TOP))

targets:
	@failed=0; for level in $(PARTITION) $(TOP); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory targets-$$level || failed=1; done; exit $$failed

TARGET_CASES = $(wildcard tests/cases/targets_*.tcl)

targets-cases:
	@failed=0; for case in $(TARGET_CASES); do \
	  case $$(basename $$case) in targets_top_*) level=$(TOP) ;; *) level=$(PARTITION) ;; esac; \
	  log=$(TARGETS_DIR)/$$level-$$(basename $$case .tcl).log; \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory targets-run-case LEVEL_OF_CASE=$$level CASE=$$case \
	    > /dev/null 2>&1; \
	  $(call expect_failure,$$log,$$case) || failed=1; \
	done; exit $$failed

targets-run-case:
	$(call targets_run,$(LEVEL_OF_CASE),$(CASE),-$(basename $(notdir $(CASE))))

.PHONY: targets targets-$(PARTITION) targets-$(TOP) targets-cases targets-run-case

# ================================================================ flat timing across the levels

FLAT_DIR   = $(CHECKS_DIR)/flat
FLAT_MODES = func shift capture mbist

# Both levels' cells and the SRAMs. The partition is read as its netlist.
flat_libraries = $(call cell_libs,$(1)) $(MEMORY_LIBS)

# Each level's netlist and parasitics: those of its newest stage where it has
# extracted them, or else its placement estimates, written here.
define flat_view
	stage=$(call newest_stage,$(1),odb); \
	if [ -z "$$stage" ]; then echo "FAIL  flat  $(1) has no database"; exit 1; fi; \
	if [ -f $(CHECK_BUILD)/$(1)/$$stage.spef ] && [ -f $(CHECK_BUILD)/$(1)/$$stage.v ]; then \
	  netlist=$(CHECK_BUILD)/$(1)/$$stage.v; spef=$(CHECK_BUILD)/$(1)/$$stage.spef; kind=extracted; \
	else \
	  netlist=$(FLAT_DIR)/views/$(1).v; spef=$(FLAT_DIR)/views/$(1).spef; kind="placement estimates"; \
	  $(call check_environment,$(1)) STAGE=$$stage DESIGN=$(CHECK_BUILD)/$(1)/$$stage.odb \
	    VIEW_NETLIST=$$netlist VIEW_SPEF=$$spef $(LAYOUT) $(CHECK_SCRIPTS)/level_view.tcl \
	    > $(FLAT_DIR)/views/$(1).log 2>&1 || { tail -15 $(FLAT_DIR)/views/$(1).log; exit 1; }; \
	fi; \
	echo "$(2)_STAGE=$$stage $(2)_NETLIST=$$netlist $(2)_SPEF=$$spef $(2)_KIND='$$kind'" >> $(FLAT_DIR)/views.env
endef

flat-views:
	@mkdir -p $(FLAT_DIR)/views; rm -f $(FLAT_DIR)/views.env
	@$(call flat_view,$(PARTITION),PARTITION)
	@$(call flat_view,$(TOP),TOP)

define flat_run
	. $(FLAT_DIR)/views.env; \
	if [ "$$TOP_KIND" = "$$PARTITION_KIND" ]; then parasitics="$$TOP_KIND"; \
	else parasitics="top $$TOP_KIND, partition $$PARTITION_KIND"; fi; \
	MODE=$(1) CHECK_DIR=$(CHECK_SCRIPTS) OUT_DIR=$(FLAT_DIR)/$(1)$(3) \
	LIBS_SLOW="$(call flat_libraries,slow)" LIBS_FAST="$(call flat_libraries,fast)" \
	TOP_STAGE=$$TOP_STAGE TOP_NETLIST=$$TOP_NETLIST TOP_SPEF=$$TOP_SPEF \
	PARTITION_STAGE=$$PARTITION_STAGE PARTITION_NETLIST=$$PARTITION_NETLIST PARTITION_SPEF=$$PARTITION_SPEF \
	PARASITICS="$$parasitics" FAULT=$(2) \
	  $(LAYOUT) $(CHECK_SCRIPTS)/flat_timing.tcl > $(FLAT_DIR)/$(1)$(3).log 2>&1; \
	$(call show_check,$(FLAT_DIR)/$(1)$(3).log)
endef

$(foreach mode,$(FLAT_MODES),$(eval flat-timing-$(mode): ; @$$(call flat_run,$(mode))))

flat-timing: flat-views
	@failed=0; for mode in $(FLAT_MODES); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory flat-timing-$$mode || failed=1; done; exit $$failed

# Each case edits the linked design of the functional mode and must fail the
# item that it names.
FLAT_CASES = $(wildcard tests/cases/flat_*.tcl)

flat-timing-cases: flat-views
	@failed=0; for case in $(FLAT_CASES); do \
	  log=$(FLAT_DIR)/func-$$(basename $$case .tcl).log; \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory flat-timing-run-case CASE=$$case > /dev/null 2>&1; \
	  $(call expect_failure,$$log,$$case) || failed=1; \
	done; exit $$failed

flat-timing-run-case:
	@$(call flat_run,func,$(CASE),-$(basename $(notdir $(CASE))))

.PHONY: flat-views flat-timing $(addprefix flat-timing-,$(FLAT_MODES)) flat-timing-cases flat-timing-run-case

# ================================================================ group-bus budgets at the top

# The top's flow check of its group-bus pins against the partition's
# budgets, run on the routed top of CHECK_BUILD, one corner a session, with
# the partition views that the top was built with. A partition abstract
# written before the fast corner's insertion table existed gets that table
# from the routed partition by the abstract script, in a folder here.
GROUP_BUDGET_DIR     = $(CHECKS_DIR)/group-budget
GROUP_BUDGET_VIEWS   = $(GROUP_BUDGET_DIR)/views
GROUP_BUDGET_CORNERS = slow fast
GROUP_BUDGET_STAGE  ?= final
check_abstract       = $(CHECK_BUILD)/$(PARTITION)/abstract

group-budget-views:
	@mkdir -p $(GROUP_BUDGET_VIEWS) $(GROUP_BUDGET_DIR)/abstract
	@for file in $(PARTITION).lef $(PARTITION)_clock.txt $(foreach corner,$(VIEW_CORNERS),$(PARTITION)_$(corner).lib); do \
	  test -f $(check_abstract)/$$file || { echo "FAIL  group-budget  no $(check_abstract)/$$file"; exit 1; }; \
	  ln -sf $(abspath $(check_abstract))/$$file $(GROUP_BUDGET_VIEWS)/$$file; done
	@for corner in $(filter-out slow,$(GROUP_BUDGET_CORNERS)); do table=$(PARTITION)_clock_$$corner.txt; \
	  if [ -f $(check_abstract)/$$table ]; then ln -sf $(abspath $(check_abstract))/$$table $(GROUP_BUDGET_VIEWS)/$$table; \
	  elif [ $(GROUP_BUDGET_VIEWS)/$$table -nt $(CHECK_BUILD)/$(PARTITION)/final.odb ]; then :; \
	  else \
	    $(call stage_environment,$(PARTITION),abstract) BUILD_DIR=$(CHECK_BUILD)/$(PARTITION) CORNER=$$corner \
	      VIEW_DIR=$(GROUP_BUDGET_DIR)/abstract PARASITICS=$(CHECK_BUILD)/$(PARTITION)/final.spef \
	      $(LAYOUT) flow/$(PARTITION)/abstract.tcl > $(GROUP_BUDGET_DIR)/abstract_$$corner.log 2>&1 \
	      && test -f $(GROUP_BUDGET_DIR)/abstract/$$table \
	      || { tail -15 $(GROUP_BUDGET_DIR)/abstract_$$corner.log; echo "FAIL  group-budget  no $$table"; exit 1; }; \
	    cp $(GROUP_BUDGET_DIR)/abstract/$$table $(GROUP_BUDGET_VIEWS)/$$table; \
	    echo "group-budget: $$table written from $(CHECK_BUILD)/$(PARTITION)/final.odb"; \
	  fi; done

group_budget_libs = $(call cell_libs,$(1)) $(MEMORY_LIBS) $(abspath $(GROUP_BUDGET_VIEWS))/$(PARTITION)_$(1).lib

define group_budget_run
	@LEVEL=$(TOP) STAGE=$(GROUP_BUDGET_STAGE) BUILD_DIR=$(CHECK_BUILD)/$(TOP) FLOW_DIR=flow CHECK_DIR=$(CHECK_SCRIPTS) \
	SDC_FILE=$(call sdc_file,$(TOP)) CORNER=$(1) PARASITICS=$(CHECK_BUILD)/$(TOP)/$(GROUP_BUDGET_STAGE).spef \
	LIBS_SLOW="$(call group_budget_libs,slow)" LIBS_FAST="$(call group_budget_libs,fast)" FAULT=$(2) \
	  $(LAYOUT) $(CHECK_SCRIPTS)/group_budget.tcl > $(GROUP_BUDGET_DIR)/$(1)$(3).log 2>&1; \
	$(call show_check,$(GROUP_BUDGET_DIR)/$(1)$(3).log)
endef

$(foreach corner,$(GROUP_BUDGET_CORNERS),$(eval group-budget-$(corner): group-budget-views ; $$(call group_budget_run,$(corner))))

group-budget: group-budget-views
	@failed=0; for corner in $(GROUP_BUDGET_CORNERS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory group-budget-$$corner || failed=1; done; exit $$failed

# Each case edits the loaded top at the corner that its line "# fails
# group_budget/COPY/CORNER" names, and must fail that item.
GROUP_BUDGET_CASES = $(wildcard tests/cases/group_budget_*.tcl)

group-budget-cases: group-budget-views
	@failed=0; for case in $(GROUP_BUDGET_CASES); do \
	  corner=$$(sed -n 's|^# fails group_budget/[^/]*/||p' $$case); name=$$(basename $$case .tcl); \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory group-budget-run-case CASE=$$case \
	    CASE_CORNER=$$corner > /dev/null 2>&1; \
	  $(call expect_failure,$(GROUP_BUDGET_DIR)/$$corner-$$name.log,$$case) || failed=1; \
	done; exit $$failed

group-budget-run-case:
	$(call group_budget_run,$(CASE_CORNER),$(CASE),-$(basename $(notdir $(CASE))))

.PHONY: group-budget-views group-budget $(addprefix group-budget-,$(GROUP_BUDGET_CORNERS)) group-budget-cases \
        group-budget-run-case

# ================================================================ BIST on the netlists

BIST_DIR   = $(CHECKS_DIR)/bist
BIST_BENCH = $(CHECK_RTL_DIR)/wiq_pkg.sv $(MODEL_DIR)/wiq_model_pkg.sv $(BENCH_DIR)/wiq_bench_pkg.sv $(SCAN_DIR)/cells.v
BIST_LIMIT = $$(sed -n '/bench_bist_cycles/,/max/s/^max *= *//p' signoff/$(TOP).limits.toml)

# The testbench's BIST run through the TAP on the newest netlists. Only the
# final netlists of both levels can pass.
define bist_run
	@mkdir -p $(BIST_DIR)
	@top=$(call newest_stage,$(TOP),v); partition=$(call newest_stage,$(PARTITION),v); \
	  if [ -z "$$top" ] || [ -z "$$partition" ]; then echo "FAIL  bist  no netlist of both levels"; exit 1; fi; \
	  stages="netlists $(TOP) $$top, $(PARTITION) $$partition"; limit=$(BIST_LIMIT); \
	  echo "bist: $$stages$(if $(2), with $(2))"; \
	  $(SIMULATOR) $(SIMULATOR_OPTIONS) $(BIST_OPTIONS) --top winslow_iq_tb $(BIST_BENCH) $(1) \
	    $(CHECK_BUILD)/$(TOP)/$$top.v $(CHECK_BUILD)/$(PARTITION)/$$partition.v $(BENCH_DIR)/winslow_iq_tb.sv \
	    +test=bist $(NETLIST_BENCH_ARGS) > $(3) 2>&1; status=$$?; \
	  grep -E '^BENCH|^FIGURE bist' $(3); \
	  cycles=$$(sed -n 's/^FIGURE bist_cycles //p' $(3)); \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(3) || [ -z "$$cycles" ] || [ -z "$$limit" ]; then \
	    grep -q '^BENCH' $(3) || tail -15 $(3); \
	    echo "FAIL  bist/cycles  bench did not pass, cycles '$$cycles' (limit $$limit); $$stages"; exit 1; fi; \
	  if [ $$cycles -gt $$limit ]; then echo "FAIL  bist/cycles  $$cycles cycles (limit $$limit); $$stages"; exit 1; fi; \
	  if [ $$top != final ] || [ $$partition != final ]; then \
	    echo "FAIL  bist/cycles  $$cycles cycles (limit $$limit), but not on final netlists; $$stages"; exit 1; fi; \
	  echo "PASS  bist/cycles  $$cycles cycles (limit $$limit); $$stages"
endef

bist: $(SCAN_DIR)/cells.v
	$(call bist_run,$(SRAM_MODELS),,$(BIST_DIR)/netlist.log)

# ================================================================ TAP runs on the netlists

# The design file's TAP runs, with their fault arguments, on the final
# netlists of both levels: status reads of every length, the start
# instruction, and the version-chosen procedure after the chains are loaded
# with ones. Each must pass. The fault paths hold brackets, so globbing is off.
TAP_NETLIST_DIR    = $(CHECKS_DIR)/tap-netlist
TAP_NETLIST_RUNS   = tap_status tap_start tap_legacy
TAP_NETLIST_MODELS = $(SRAM_MODELS)

tap-netlist: $(SCAN_DIR)/cells.v
	@mkdir -p $(TAP_NETLIST_DIR)
	@set -f; top=$(call newest_stage,$(TOP),v); partition=$(call newest_stage,$(PARTITION),v); \
	  if [ "$$top" != final ] || [ "$$partition" != final ]; then \
	    echo "FAIL  tap-netlist  no final netlists of both levels ($$top, $$partition)"; exit 1; fi; \
	  failed=0; for run in $(TAP_NETLIST_RUNS); do \
	    args=$$(sed -n "s/^ *\"\(+test=$$run\( [^\"]*\)*\)\".*/\1/p" $(BENCH_DESIGN)); \
	    log=$(TAP_NETLIST_DIR)/$$run.log; \
	    if [ -z "$$args" ]; then echo "FAIL  tap-netlist/$$run  no such run in $(BENCH_DESIGN)"; failed=1; continue; fi; \
	    $(SIMULATOR) $(SIMULATOR_OPTIONS) $(BIST_OPTIONS) --top winslow_iq_tb $(BIST_BENCH) $(TAP_NETLIST_MODELS) \
	      $(CHECK_BUILD)/$(TOP)/final.v $(CHECK_BUILD)/$(PARTITION)/final.v $(BENCH_DIR)/winslow_iq_tb.sv $$args \
	      $(NETLIST_BENCH_ARGS) > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log; then \
	      echo "PASS  tap-netlist/$$run  $$(grep -m1 -E '^FIGURE bist_cycles|^run [a-z_]*:' $$log | cut -c1-100)"; \
	    else grep -m3 -E '^BENCH|ERROR' $$log || tail -10 $$log; echo "FAIL  tap-netlist/$$run  $$log"; failed=1; fi; \
	  done; exit $$failed

# The bad input is the BIST case's SRAM with a stuck bit, which the start
# run, whose SRAMs are all good, must fail on.
tap-netlist-cases: $(SCAN_DIR)/cells.v
	@mkdir -p $(TAP_NETLIST_DIR)/case
	@case=tests/cases/bist_stuck_bit.sed; target=$$(sed -n 's/^# patches //p' $$case); \
	  copy=$(TAP_NETLIST_DIR)/case/$$(basename $$target); sed -f $$case $$target > $$copy; \
	  models=$$(for model in $(SRAM_MODELS); do if [ $$model = $$target ]; then echo $$copy; else echo $$model; fi; done | tr '\n' ' '); \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory tap-netlist TAP_NETLIST_RUNS=tap_start \
	    TAP_NETLIST_MODELS="$$models" TAP_NETLIST_DIR=$(TAP_NETLIST_DIR)/case > $(TAP_NETLIST_DIR)/case.log 2>&1; \
	  if [ $$? -ne 0 ] && grep -q '^FAIL  tap-netlist/tap_start' $(TAP_NETLIST_DIR)/case.log; then \
	    echo "caught $$case in tap_start on the netlists: $$(grep -m1 'BENCH FAIL' $(TAP_NETLIST_DIR)/case.log | cut -c1-120)"; \
	  else echo "MISSED $$case in tap_start on the netlists"; exit 1; fi

.PHONY: tap-netlist tap-netlist-cases

# Each case patches one SRAM model, which the line "# patches FILE" names,
# and the run must fail.
BIST_CASES = $(wildcard tests/cases/bist_*.sed)

bist-cases: $(SCAN_DIR)/cells.v
	@mkdir -p $(BIST_DIR)/cases
	@failed=0; for case in $(BIST_CASES); do \
	  target=$$(sed -n 's/^# patches //p' $$case); copy=$(BIST_DIR)/cases/$$(basename $$target); \
	  sed -f $$case $$target > $$copy; \
	  models=$$(for model in $(SRAM_MODELS); do if [ $$model = $$target ]; then echo $$copy; else echo $$model; fi; done | tr '\n' ' '); \
	  log=$(BIST_DIR)/$$(basename $$case .sed).log; \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory bist-run-case BIST_MODELS="$$models" \
	    CASE=$$case BIST_LOG=$$log > $$log.out 2>&1; \
	  if [ $$? -ne 0 ] && grep -q '^FAIL  bist/cycles  bench did not pass' $$log.out; then \
	    echo "caught $$case: $$(grep -m1 'BENCH FAIL' $$log)"; else echo "MISSED $$case"; failed=1; fi; \
	done; exit $$failed

bist-run-case:
	$(call bist_run,$(BIST_MODELS),$(CASE),$(BIST_LOG))

.PHONY: bist bist-cases bist-run-case

# ================================================================ counter wrap

# The event counters wrap at 2^32, which no testbench run can reach. The unit
# bench loads each counter of the register port near the top and counts it
# across, reading it through the handshake.
WRAP_DIR   = $(CHECKS_DIR)/wrap
WRAP_BENCH = rtl/wiq_pkg.sv rtl/wiq_sync.sv rtl/wiq_regport.sv tests/unit/wiq_regport_wrap_tb.sv

counter-wrap: $(WRAP_BENCH)
	@mkdir -p $(WRAP_DIR)
	@$(SIMULATOR) $(SIMULATOR_OPTIONS) --top wiq_regport_wrap_tb $(WRAP_BENCH) > $(WRAP_DIR)/rtl.log 2>&1; \
	  status=$$?; grep -E '^BENCH|^counter' $(WRAP_DIR)/rtl.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(WRAP_DIR)/rtl.log; then \
	    grep -q '^BENCH' $(WRAP_DIR)/rtl.log || tail -15 $(WRAP_DIR)/rtl.log; echo "FAIL  counter-wrap"; exit 1; fi; \
	  echo "PASS  counter-wrap"

.PHONY: counter-wrap

# ================================================================ L outline of the top's abstract

ABSTRACT_CHECK_DIR = $(CHECKS_DIR)/abstract
TOP_ABSTRACT_LEF  ?= $(CHECK_BUILD)/handoff/$(TOP)/$(TOP).lef

define abstract_run
	@mkdir -p $(ABSTRACT_CHECK_DIR)/$(1)
	@test -f $(TOP_ABSTRACT_LEF) || { echo "FAIL  abstract  no $(TOP_ABSTRACT_LEF)"; exit 1; }
	@LEVEL=$(TOP) CHECK_DIR=$(CHECK_SCRIPTS) ABSTRACT_LEF=$(TOP_ABSTRACT_LEF) OUT_DIR=$(ABSTRACT_CHECK_DIR)/$(1) \
	  $(if $(2),FAULT=$(2)) $(LAYOUT) $(CHECK_SCRIPTS)/abstract_outline.tcl > $(ABSTRACT_CHECK_DIR)/$(1).log 2>&1; \
	  $(call show_check,$(ABSTRACT_CHECK_DIR)/$(1).log)
endef

abstract-outline:
	$(call abstract_run,check)

# Each case edits the LEF's text before it is read back, and the check must
# fail on the item that the case names.
ABSTRACT_CASES = $(wildcard tests/cases/abstract_*.tcl)

abstract-outline-cases:
	@failed=0; for case in $(ABSTRACT_CASES); do \
	  name=$$(basename $$case .tcl); \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory abstract-outline-run-case CASE=$$case NAME=$$name \
	    > /dev/null 2>&1; \
	  $(call expect_failure,$(ABSTRACT_CHECK_DIR)/$$name.log,$$case) || failed=1; \
	done; exit $$failed

abstract-outline-run-case:
	$(call abstract_run,$(NAME),$(CASE))

.PHONY: abstract-outline abstract-outline-cases abstract-outline-run-case

# ================================================================ mutants of the TAP

# Each case is a sed script on the TAP, which its line "# patches FILE" names.
# Its copy takes the place of wiq_tap.sv in the three TAP runs of the design
# file and in the TAP's unit bench, and at least one of them must fail.
# Without a mutant every run must pass.
TAP_MUTANT_DIR   = $(CHECKS_DIR)/tap-mutants
TAP_MUTANT_CASES = $(wildcard tests/cases/tap_mutant_*.sed)
TAP_MUTANT_TESTS = tap_status tap_start tap_legacy
TAP_MUTANT_RUNS  = $(TAP_MUTANT_TESTS) unit
TAP_MUTANT_JOBS  = 4
TAP_SOURCE       = $(RTL_DIR)/wiq_tap.sv
TAP_UNIT_BENCH   = tests/unit/wiq_bist_tap_tb.sv

# The top's testbench, its models and the design file that holds its runs
BENCH_DESIGN  = design.json
BENCH_SOURCES = model/wiq_model_pkg.sv tb/wiq_bench_pkg.sv tb/winslow_iq_tb.sv
RTL_MODELS    = $(RTL_DIR)/models/ICGx1_ASAP7_75t_R.sv $(foreach memory,$(MEMORIES),$(RTL_DIR)/models/$(memory).sv)

# plusargs of one run of the design file
design_run_args = $(shell sed -n 's/^ *"\(+test=$(1)\( [^"]*\)*\)".*/\1/p' $(BENCH_DESIGN))

tap_mutant_absent = $(strip $(foreach test,$(TAP_MUTANT_TESTS),$(if $(call design_run_args,$(test)),,$(test))))

# RTL with the TAP of a case
tap_mutant_rtl = $(patsubst $(TAP_SOURCE),$(1),$(RTL_FILES))

# The case name "original" holds the unchanged TAP. A run that ends without
# a verdict line leaves "RUN ERROR" in its log. The fault plusargs hold
# brackets, so globbing is off.
define tap_mutant_rule
$(TAP_MUTANT_DIR)/%/$(1).log: $(TAP_MUTANT_DIR)/%/wiq_tap.sv
	@set -f; $(SIMULATOR) $(SIMULATOR_OPTIONS) $(TAP_MUTANT_OPTIONS) --top winslow_iq_tb $$(call tap_mutant_rtl,$$<) $(RTL_MODELS) \
	  $(BENCH_SOURCES) $$(call design_run_args,$(1)) > $$@ 2>&1 || echo "RUN ERROR exit $$$$?" >> $$@
endef

$(foreach test,$(TAP_MUTANT_TESTS),$(eval $(call tap_mutant_rule,$(test))))

$(TAP_MUTANT_DIR)/%/unit.log: $(TAP_MUTANT_DIR)/%/wiq_tap.sv
	@$(SIMULATOR) $(SIMULATOR_OPTIONS) $(TAP_MUTANT_OPTIONS) --top wiq_bist_tap_tb $(call tap_mutant_rtl,$<) $(RTL_MODELS) \
	  $(TAP_UNIT_BENCH) > $@ 2>&1 || echo "RUN ERROR exit $$?" >> $@

# Simulations run one thread each, at most TAP_MUTANT_JOBS at a time, and
# TAP_MUTANT_OPTIONS keeps their builds to one thread too.
tap-mutants:
	@test -n "$(TAP_MUTANT_CASES)" || { echo "FAIL  tap-mutants  no case tests/cases/tap_mutant_*.sed"; exit 1; }
	@test -n "$(filter $(TAP_SOURCE),$(RTL_FILES))" || { echo "FAIL  tap-mutants  no $(TAP_SOURCE)"; exit 1; }
	@test -z "$(tap_mutant_absent)" || { echo "FAIL  tap-mutants  no run $(tap_mutant_absent) in $(BENCH_DESIGN)"; exit 1; }
	@rm -rf $(TAP_MUTANT_DIR) && mkdir -p $(TAP_MUTANT_DIR)/original
	@cp $(TAP_SOURCE) $(TAP_MUTANT_DIR)/original/wiq_tap.sv
	@failed=0; names=original; \
	for case in $(TAP_MUTANT_CASES); do \
	  name=$$(basename $$case .sed); target=$$(sed -n 's/^# patches //p' $$case); \
	  if [ "$$target" != "$(TAP_SOURCE)" ]; then echo "MISSED $$case: patches '$$target', not $(TAP_SOURCE)"; failed=1; continue; fi; \
	  mkdir -p $(TAP_MUTANT_DIR)/$$name; \
	  if ! sed -f $$case $$target > $(TAP_MUTANT_DIR)/$$name/wiq_tap.sv || cmp -s $$target $(TAP_MUTANT_DIR)/$$name/wiq_tap.sv; then \
	    echo "MISSED $$case: patched nothing"; failed=1; continue; fi; \
	  echo $$case > $(TAP_MUTANT_DIR)/$$name/case; names="$$names $$name"; \
	done; \
	logs=$$(for name in $$names; do for run in $(TAP_MUTANT_RUNS); do echo $(TAP_MUTANT_DIR)/$$name/$$run.log; done; done); \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j $(TAP_MUTANT_JOBS) THREADS=1 $$logs || failed=1; \
	caught=0; missed=0; \
	for name in $$names; do \
	  failing=; passing=; unknown=; case=$$(cat $(TAP_MUTANT_DIR)/$$name/case 2>/dev/null); \
	  for run in $(TAP_MUTANT_RUNS); do \
	    log=$(TAP_MUTANT_DIR)/$$name/$$run.log; \
	    if grep -q '^BENCH FAIL' $$log; then failing="$$failing $$run"; \
	    elif grep -q '^BENCH PASS' $$log && ! grep -q '^RUN ERROR' $$log; then passing="$$passing $$run"; \
	    else unknown="$$unknown $$run"; fi; \
	  done; \
	  if [ $$name = original ]; then \
	    if [ -z "$$failing$$unknown" ]; then echo "PASS  tap-mutants  without a mutant:$$passing"; \
	    else echo "FAIL  tap-mutants  without a mutant, failed:$$failing, no verdict:$$unknown"; failed=1; fi; \
	  elif [ -n "$$failing" ]; then \
	    caught=$$((caught + 1)); run=$$(echo $$failing | cut -d' ' -f1); \
	    line=$$(grep -m1 -E '^(BENCH FAIL|ERROR )' $(TAP_MUTANT_DIR)/$$name/$$run.log); \
	    echo "caught $$case: [$${failing# }] $$line" | cut -c1-200; \
	  elif [ -n "$$unknown" ]; then \
	    missed=$$((missed + 1)); echo "MISSED $$case: no verdict from$$unknown"; failed=1; \
	  else missed=$$((missed + 1)); echo "MISSED $$case"; failed=1; fi; \
	done; \
	echo "tap-mutants: $$caught caught, $$missed missed"; exit $$failed

.PHONY: tap-mutants

# ================================================================ scan enable timing

# The constraints time scan_en as a multicycle path of nine clk periods, which
# both testbenches assert. Each case is a sed script on one of them, which its
# line "# patches FILE" names, that changes scan_en within a clk cycle of
# functional length, and its run must fail on that assertion. The top's
# testbench takes the design file's tap_legacy run, which loads the chains,
# on the RTL, and without a case that run must pass with changes of scan_en
# checked. The shift testbench runs on the netlists as scan-sim does, whose
# own run fails when no change of scan_en was checked.
SCAN_EN_DIR         = $(CHECKS_DIR)/scan-en
SCAN_EN_CASES       = $(wildcard tests/cases/scan_en_bench_*.sed)
SCAN_EN_SHIFT_CASES = $(wildcard tests/cases/scan_en_shift_*.sed)
SCAN_EN_RUN         = tap_legacy
SCAN_EN_MESSAGE     = scan_en changed in a clk cycle of

# Copy of a case's testbench, or MISSED when the case patches another file or
# nothing
define scan_en_copy
	name=$$(basename $$case .sed); target=$$(sed -n 's/^# patches //p' $$case); \
	copy=$(SCAN_EN_DIR)/$$name/$$(basename "$$target"); log=$(SCAN_EN_DIR)/$$name.log; \
	mkdir -p $(SCAN_EN_DIR)/$$name; \
	if [ "$$target" != "$(1)" ]; then echo "MISSED $$case: patches '$$target', not $(1)"; failed=1; continue; fi; \
	if ! sed -f $$case $$target > $$copy || cmp -s $$target $$copy; then \
	  echo "MISSED $$case: patched nothing"; failed=1; continue; fi
endef

define scan_en_verdict
	if grep -q '$(SCAN_EN_MESSAGE)' $$log && grep -qE '^BENCH FAIL|SCAN SHIFT FAIL' $$log; then \
	  echo "caught $$case: $$(grep -m1 '$(SCAN_EN_MESSAGE)' $$log | sed 's/^ERROR: [^ ]* //' | cut -c1-160)"; \
	else echo "MISSED $$case, $$log"; failed=1; fi
endef

scan-en-cases:
	@test -n "$(SCAN_EN_CASES)" || { echo "FAIL  scan-en-cases  no case tests/cases/scan_en_bench_*.sed"; exit 1; }
	@rm -rf $(SCAN_EN_DIR)/original* $(SCAN_EN_DIR)/scan_en_bench_* && mkdir -p $(SCAN_EN_DIR)
	@set -f; failed=0; args='$(call design_run_args,$(SCAN_EN_RUN))'; \
	if [ -z "$$args" ]; then echo "FAIL  scan-en-cases  no run $(SCAN_EN_RUN) in $(BENCH_DESIGN)"; exit 1; fi; \
	log=$(SCAN_EN_DIR)/original.log; \
	$(SIMULATOR) $(SIMULATOR_OPTIONS) --top winslow_iq_tb $(RTL_FILES) $(RTL_MODELS) $(BENCH_SOURCES) $$args > $$log 2>&1; \
	status=$$?; changes=$$(sed -n 's/^run [a-z_]*: \([0-9]*\) changes of scan_en.*/\1/p' $$log); \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && [ -n "$$changes" ]; then \
	  echo "PASS  scan-en-cases  $(SCAN_EN_RUN) without a case: $$changes changes of scan_en checked"; \
	else echo "FAIL  scan-en-cases  $(SCAN_EN_RUN) without a case: no pass with changes of scan_en checked, $$log"; failed=1; fi; \
	for case in $(SCAN_EN_CASES); do \
	  $(call scan_en_copy,tb/winslow_iq_tb.sv); \
	  $(SIMULATOR) $(SIMULATOR_OPTIONS) --top winslow_iq_tb $(RTL_FILES) $(RTL_MODELS) \
	    $(patsubst tb/winslow_iq_tb.sv,$$copy,$(BENCH_SOURCES)) $$args > $$log 2>&1; \
	  $(call scan_en_verdict); \
	done; exit $$failed

scan-en-shift-cases: $(SCAN_SOURCES) $(SCAN_NETLISTS) $(SCAN_RUN_DIR)/chains.txt
	@test -n "$(SCAN_EN_SHIFT_CASES)" || { echo "FAIL  scan-en-shift-cases  no case tests/cases/scan_en_shift_*.sed"; exit 1; }
	@rm -rf $(SCAN_EN_DIR)/scan_en_shift_* && mkdir -p $(SCAN_EN_DIR)
	@failed=0; for case in $(SCAN_EN_SHIFT_CASES); do \
	  $(call scan_en_copy,$(BENCH_DIR)/wiq_scan_shift_tb.sv); \
	  $(SIMULATOR) $(SIMULATOR_OPTIONS) --top wiq_scan_shift_tb \
	    $(patsubst $(BENCH_DIR)/wiq_scan_shift_tb.sv,$$copy,$(SCAN_SOURCES)) $(SCAN_NETLISTS) \
	    +chains=$(SCAN_RUN_DIR)/chains.txt > $$log 2>&1; \
	  $(call scan_en_verdict); \
	done; exit $$failed

.PHONY: scan-en-cases scan-en-shift-cases

# ================================================================ scoreboard clear of untaken slots

# Each case is a sed script on one partition file, which its line "# patches
# FILE" names, that keeps a partition from clearing in its scoreboard the
# destinations of slots that it does not take. The design file's wakeup run,
# whose last phase reads reused tags in partitions that took no slot of their
# producers' group, must fail on the patched RTL, and so must that phase on
# its own (+wakeup_groups=0). Without a case both runs must pass. The runs
# build on one thread, four at a time, as the TAP mutants do.
SCOREBOARD_DIR   = $(CHECKS_DIR)/scoreboard-clear
SCOREBOARD_CASES = $(wildcard tests/cases/scoreboard_clear_*.sed)
SCOREBOARD_RUN   = wakeup
SCOREBOARD_ALONE = +wakeup_groups=0
SCOREBOARD_LINE  = readers of reused tags in partitions that took no slot

$(SCOREBOARD_DIR)/%/design.log: $(SCOREBOARD_DIR)/%/files
	@set -f; $(SIMULATOR) $(SIMULATOR_OPTIONS) $(TAP_MUTANT_OPTIONS) --top winslow_iq_tb $$(cat $<) $(RTL_MODELS) \
	  $(BENCH_SOURCES) $(call design_run_args,$(SCOREBOARD_RUN)) > $@ 2>&1 || echo "RUN ERROR exit $$?" >> $@

$(SCOREBOARD_DIR)/%/alone.log: $(SCOREBOARD_DIR)/%/files
	@set -f; $(SIMULATOR) $(SIMULATOR_OPTIONS) $(TAP_MUTANT_OPTIONS) --top winslow_iq_tb $$(cat $<) $(RTL_MODELS) \
	  $(BENCH_SOURCES) $(call design_run_args,$(SCOREBOARD_RUN)) $(SCOREBOARD_ALONE) > $@ 2>&1 || echo "RUN ERROR exit $$?" >> $@

scoreboard-clear-cases:
	@test -n "$(SCOREBOARD_CASES)" || { echo "FAIL  scoreboard-clear-cases  no case tests/cases/scoreboard_clear_*.sed"; exit 1; }
	@set -f; test -n '$(call design_run_args,$(SCOREBOARD_RUN))' || \
	  { echo "FAIL  scoreboard-clear-cases  no run $(SCOREBOARD_RUN) in $(BENCH_DESIGN)"; exit 1; }
	@rm -rf $(SCOREBOARD_DIR) && mkdir -p $(SCOREBOARD_DIR)/original
	@echo $(RTL_FILES) > $(SCOREBOARD_DIR)/original/files
	@failed=0; caught=0; missed=0; names=original; \
	for case in $(SCOREBOARD_CASES); do \
	  name=$$(basename $$case .sed); target=$$(sed -n 's/^# patches //p' $$case); \
	  if ! echo " $(RTL_FILES) " | grep -q " $$target "; then \
	    echo "MISSED $$case: patches '$$target', not a file of the RTL"; missed=$$((missed + 1)); failed=1; continue; fi; \
	  mkdir -p $(SCOREBOARD_DIR)/$$name; copy=$(SCOREBOARD_DIR)/$$name/$$(basename $$target); \
	  if ! sed -f $$case $$target > $$copy || cmp -s $$target $$copy; then \
	    echo "MISSED $$case: patched nothing"; missed=$$((missed + 1)); failed=1; continue; fi; \
	  for file in $(RTL_FILES); do if [ $$file = $$target ]; then echo $$copy; else echo $$file; fi; done \
	    | tr '\n' ' ' > $(SCOREBOARD_DIR)/$$name/files; \
	  echo $$case > $(SCOREBOARD_DIR)/$$name/case; names="$$names $$name"; \
	done; \
	logs=$$(for name in $$names; do echo $(SCOREBOARD_DIR)/$$name/design.log $(SCOREBOARD_DIR)/$$name/alone.log; done); \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j $(TAP_MUTANT_JOBS) THREADS=1 $$logs || failed=1; \
	for name in $$names; do \
	  design=$(SCOREBOARD_DIR)/$$name/design.log; alone=$(SCOREBOARD_DIR)/$$name/alone.log; \
	  verdicts=; for log in $$design $$alone; do \
	    if grep -q '^BENCH FAIL' $$log; then verdicts="$$verdicts fail"; \
	    elif grep -q '^BENCH PASS' $$log && ! grep -q '^RUN ERROR' $$log; then verdicts="$$verdicts pass"; \
	    else verdicts="$$verdicts none"; fi; \
	  done; \
	  if [ $$name = original ]; then \
	    if [ "$$verdicts" = " pass pass" ] && grep -q '$(SCOREBOARD_LINE)' $$design && grep -q '$(SCOREBOARD_LINE)' $$alone; then \
	      echo "PASS  scoreboard-clear-cases  $(SCOREBOARD_RUN) without a case: $$(grep -m1 -o '[0-9]* $(SCOREBOARD_LINE)' $$alone)"; \
	    else echo "FAIL  scoreboard-clear-cases  $(SCOREBOARD_RUN) without a case, design run and phase alone:$$verdicts"; failed=1; fi; \
	  elif [ "$$verdicts" = " fail fail" ]; then \
	    caught=$$((caught + 1)); \
	    line=$$(grep -m1 -E '^BENCH FAIL.*(took no slot of G|never showed)' $$alone || grep -m1 '^BENCH FAIL' $$alone); \
	    echo "caught $$(cat $(SCOREBOARD_DIR)/$$name/case): $$line" | cut -c1-200; \
	  else missed=$$((missed + 1)); \
	    echo "MISSED $$(cat $(SCOREBOARD_DIR)/$$name/case): design run and phase alone:$$verdicts"; failed=1; fi; \
	done; \
	echo "scoreboard-clear-cases: $$caught caught, $$missed missed"; exit $$failed

.PHONY: scoreboard-clear-cases

# ================================================================ all checks

CHECKS = xcheck-rtl xcheck-netlist ir targets flat-timing group-budget bist tap-netlist counter-wrap \
         abstract-outline power-own-cells
CHECK_CASES = xcheck-cases ir-cases targets-cases flat-timing-cases group-budget-cases bist-cases tap-netlist-cases \
              abstract-outline-cases scoreboard-clear-cases power-own-cells-cases

checks:
	@passed=0; failed=0; for check in $(CHECKS); do \
	  echo "---- $$check"; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "---- $$check FAILED"; fi; \
	done; echo "checks: $$passed passed, $$failed failed"; test $$failed -eq 0

check-cases-own:
	@failed=0; for check in $(CHECK_CASES); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check || failed=1; done; exit $$failed

.PHONY: checks check-cases-own
