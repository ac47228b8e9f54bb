# -----------------------------------------------------------------------------
# eco.mk  Release 1.1 TAP ECO on the routed top of 1.0
# -----------------------------------------------------------------------------

ECO          = $(TOP)_eco
ECO_BUILD    = $(BUILD)/$(ECO)
ECO_SOURCE   = $(BUILD)/eco/src
ECO_PATCHES  = eco/rtl.patch eco/tb.patch
ECO_DESIGN   = eco/design.json

# Registers of the TAP whose next state the patch changes. Only their fan-in
# is replaced, and equivalence with the resynthesized RTL proves the list.
ECO_REGISTERS = data_shift[0] data_shift[28] data_shift[29] bist_start_level

# ---------------------------------------------------------------- patched sources

# A copy of the frozen sources under the build folder takes the patches, so
# that make still rebuilds release 1.0 from the files as they are.
ECO_COPIED = rtl tb model tests/unit

$(BUILD)/eco/stamps/source.sha: $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f -not -name '*_NOTES.txt' 2>/dev/null) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(ECO_COPIED))

$(ECO_SOURCE)/.patched: $(BUILD)/eco/stamps/source.sha
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)/tests
	@cp -r rtl tb model $(ECO_SOURCE)/ && cp -r tests/unit $(ECO_SOURCE)/tests/
	@cd $(ECO_SOURCE) && for patch in $(abspath $(ECO_PATCHES)); do \
	  test ! -s $$patch || patch -p1 --quiet --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; done
	@touch $@

eco-source: $(ECO_SOURCE)/.patched

ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL_FILES))

# ---------------------------------------------------------------- synthesis

# The whole patched top, for the equivalence proof of the ECO's netlist, and
# the patched TAP alone, whose gates the ECO copies.
$(ECO_BUILD)/stamps/synth.sha: $(ECO_SOURCE)/.patched tools/synth.tcl $(call sdc_file,$(TOP)) \
                               $(call macro_libs_$(TOP),slow) constraints/wiq_tap/tap.sdc FORCE
	$(call stamp,$(filter-out FORCE,$^) $(ECO_RTL_FILES),$(SYNTHESIS_VERSION) $(SYNTH_EFFORT) $(SLVT_PRICE) \
	  '$(DONT_USE_CELLS)' $(black_boxes_$(TOP)) $(call cell_libs,slow))

$(ECO_BUILD)/synth/$(TOP).v: $(ECO_BUILD)/stamps/synth.sha
	@mkdir -p $(ECO_BUILD)/logs
	@echo "$(ECO) synth: $(ECO_BUILD)/logs/synth.log"
	@LEVEL=$(TOP) SYNTH_DIR=$(ECO_BUILD)/synth SDC_FILE=$(call sdc_file,$(TOP)) \
	RTL_FILES="$(ECO_RTL_FILES)" BLACK_BOXES="$(black_boxes_$(TOP))" \
	CELL_LIBS="$(call cell_libs,slow)" MACRO_LIBS="$(call macro_libs_$(TOP),slow)" \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SLVT_PRICE=$(SLVT_PRICE) \
	  $(SYNTHESIS) > $(ECO_BUILD)/logs/synth.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/synth.log; exit 1; }

$(ECO_BUILD)/tap/wiq_tap.v: $(ECO_BUILD)/stamps/synth.sha
	@mkdir -p $(ECO_BUILD)/logs
	@LEVEL=wiq_tap SYNTH_DIR=$(ECO_BUILD)/tap SDC_FILE=constraints/wiq_tap/tap.sdc \
	RTL_FILES="$(ECO_SOURCE)/rtl/wiq_sync.sv $(ECO_SOURCE)/rtl/wiq_tap.sv" BLACK_BOXES="" \
	CELL_LIBS="$(call cell_libs,slow)" MACRO_LIBS="" SYNTH_EFFORT=$(SYNTH_EFFORT) SLVT_PRICE=$(SLVT_PRICE) \
	  $(SYNTHESIS) > $(ECO_BUILD)/logs/synth_tap.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/synth_tap.log; exit 1; }

$(ECO)-synth: $(ECO_BUILD)/synth/$(TOP).v $(ECO_BUILD)/tap/wiq_tap.v

# ---------------------------------------------------------------- edit plan

$(ECO_BUILD)/plan.tcl: $(TOP_FINAL).v $(TOP_FINAL).def $(ECO_BUILD)/tap/wiq_tap.v flow/$(ECO)/plan.py \
                       $(macro_lefs_$(TOP))
	@MACRO_LEFS="$(macro_lefs_$(TOP))" LIBERTY="$(call cell_libs,slow)" \
	  python3 flow/$(ECO)/plan.py $(TOP_FINAL).v $(TOP_FINAL).def $(ECO_BUILD)/tap/wiq_tap.v $@ $(ECO_REGISTERS)

# ---------------------------------------------------------------- layout

# The edit starts from the top's final database of 1.0, and the round after
# it repairs hold, fills and checks.
define eco_environment
$(call stage_environment,$(TOP),$(1)) BUILD_DIR=$(ECO_BUILD) START_DB=$(TOP_FINAL).odb ECO_PLAN=$(ECO_BUILD)/plan.tcl
endef

define eco_layout
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@echo "$(ECO) $(1): $(ECO_BUILD)/logs/$(1).log"
	@$(call eco_environment,$(1)) $(2) \
	  $(LAYOUT) $(LAYOUT_LOG) $(ECO_BUILD)/logs/$(1).log $(3) > /dev/null 2>&1 \
	  || { tail -30 $(ECO_BUILD)/logs/$(1).log; exit 1; }
	@if [ -f $(ECO_BUILD)/reports/$(1).txt ]; then cat $(ECO_BUILD)/reports/$(1).txt; fi
endef

ECO_TCL = flow/$(ECO)/edit.tcl flow/$(TOP)/setup.tcl $(COMMON_TCL)

$(ECO_BUILD)/stamps/patch.sha: $(TOP_FINAL).odb $(ECO_BUILD)/plan.tcl flow/$(ECO)/patch.tcl $(ECO_TCL) \
                               $(call sdc_file,$(TOP)) $(top_views) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_VERSION) '$(DONT_USE_CELLS)')

$(ECO_BUILD)/patch.odb $(ECO_BUILD)/patch.def &: $(ECO_BUILD)/stamps/patch.sha
	$(call eco_layout,patch,THREADS=$(ROUTE_THREADS),flow/$(ECO)/patch.tcl)

$(ECO_BUILD)/stamps/final.sha: $(ECO_BUILD)/patch.odb flow/$(ECO)/final.tcl $(ECO_TCL) \
                               $(call sdc_file,$(TOP)) $(top_views) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_VERSION) '$(DONT_USE_CELLS)')

$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v &: $(ECO_BUILD)/stamps/final.sha
	$(call eco_layout,final,THREADS=$(ROUTE_THREADS),flow/$(ECO)/final.tcl)

$(ECO_BUILD)/stamps/extract.sha: $(ECO_BUILD)/final.odb flow/$(TOP)/extract.tcl $(COMMON_TCL) \
                                 $(call sdc_file,$(TOP)) $(top_views) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_VERSION) $(RC_RULES))

$(ECO_BUILD)/final.spef: $(ECO_BUILD)/stamps/extract.sha
	$(call eco_layout,extract,RC_RULES=$(RC_RULES),flow/$(TOP)/extract.tcl)

$(ECO_BUILD)/stream.lyt: $(STREAM_TECH) $(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS) $(ABSTRACT_LEF)
	@mkdir -p $(@D)
	$(call stream_tech,$(STREAM_TECH),$@,$(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS) $(ABSTRACT_LEF))

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def $(ECO_BUILD)/stream.lyt $(CELL_GDS) $(FINAL).gds
	@echo "$(ECO) gds: $(ECO_BUILD)/logs/gds.log"
	@$(call stream,$(TOP),$(ECO_BUILD)/final.def,$(ECO_BUILD)/stream.lyt,$(CELL_GDS) $(FINAL).gds,$@,$(STREAM_EMPTY)) \
	  > $(ECO_BUILD)/logs/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/gds.log; exit 1; }

$(ECO)-patch: $(ECO_BUILD)/patch.odb
	$(call scan_log,$(ECO_BUILD)/logs/patch.log)
	@if [ -s $(ECO_BUILD)/reports/patch_drc.txt ]; then \
	  echo "routing violations left in $(ECO_BUILD)/reports/patch_drc.txt"; exit 1; fi

$(ECO)-final: $(ECO_BUILD)/final.odb
	$(call scan_log,$(ECO_BUILD)/logs/final.log)

$(ECO)-routed: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.spef

eco: $(ECO)-synth $(ECO)-routed $(ECO_BUILD)/reports/frozen.toml eco-paths

.PHONY: eco-source $(ECO)-synth $(ECO)-patch $(ECO)-final $(ECO)-routed eco

# ---------------------------------------------------------------- sign-off inputs

$(ECO_BUILD)/reports/frozen.toml: $(ECO_BUILD)/final.odb flow/$(ECO)/frozen.py
	@python3 flow/$(ECO)/frozen.py $(TOP_FINAL).def $@ $(ECO_BUILD)/reports/patch_edit.txt \
	  $(ECO_BUILD)/reports/final_edit.txt

# The committed table is the built one, as sign-off's rebuilt check holds.
eco-frozen: $(ECO_BUILD)/reports/frozen.toml
	cp $< signoff/$(ECO).frozen.toml

.PHONY: eco-frozen

# ---------------------------------------------------------------- chain order

# The TAP is not scanned, so the ECO top's chains are those of 1.0. They are
# traced again in its final database and held to the same view.
ECO_HANDOFF = $(HANDOFF_DIR)/$(ECO)
ECO_CHAINS  = $(ECO_HANDOFF)/$(ECO)_chains.txt

$(ECO_CHAINS): $(ECO_BUILD)/final.odb $(call chain_view,$(TOP)) $(call chain_order,$(PARTITION),final) \
               flow/$(TOP)/setup.tcl $(CHAIN_ORDER_TCL)
	@mkdir -p $(@D) $(SCAN_DIR)
	@LEVEL=$(TOP) DESIGN=$(ECO_BUILD)/final.odb FLOW_DIR=flow VIEW=$(call chain_view,$(TOP)) \
	  PARTITION_CHAINS=$(call chain_order,$(PARTITION),final) CHAINS_OUT=$@ \
	  $(LAYOUT) flow/common/chain_order.tcl > $(SCAN_DIR)/order_$(ECO).log 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL) |passed,|^wrote ' $(SCAN_DIR)/order_$(ECO).log; \
	  if ! grep -q 'passed,' $(SCAN_DIR)/order_$(ECO).log; then tail -20 $(SCAN_DIR)/order_$(ECO).log; exit 1; fi; \
	  exit $$status

# ---------------------------------------------------------------- own checks

# The own checks of the netlists run again on the ECO top beside the
# partition's final netlist, with the patched RTL and testbench. They read
# both levels through a folder of links, whose paths no rule of the flow
# names, so that nothing of release 1.0 is remade on their account.
ECO_VIEW       = $(BUILD)/eco/view
ECO_CHECKS_DIR = $(BUILD)/checks-eco
ECO_CHECKS     = eco-case-release-1.0 eco-tap-mutants scan-sim xcheck-rtl xcheck-netlist bist fail-bits flat-timing

$(ECO_VIEW)/.linked: $(ECO_CHAINS)
	@mkdir -p $(ECO_VIEW)
	@ln -sfn ../../$(ECO) $(ECO_VIEW)/$(TOP)
	@ln -sfn ../../$(PARTITION) $(ECO_VIEW)/$(PARTITION)
	@ln -sfn ../../handoff $(ECO_VIEW)/handoff
	@touch $@

ECO_CHECK_SETTINGS = CHECK_BUILD=$(ECO_VIEW) CHECKS_DIR=$(ECO_CHECKS_DIR) CHECK_RTL_DIR=$(ECO_SOURCE)/rtl \
                     BENCH_DIR=$(ECO_SOURCE)/tb MODEL_DIR=$(ECO_SOURCE)/model SCAN_DIR=$(BUILD)/scan-eco \
                     SCAN_STAGE=final SCAN_CHAINS=$(ECO_VIEW)/handoff/$(ECO)/$(ECO)_chains.txt \
                     SCAN_NETLISTS="$(ECO_VIEW)/$(TOP)/final.v $(ECO_VIEW)/$(PARTITION)/final.v"

eco-checks: $(ECO_VIEW)/.linked $(ECO_SOURCE)/.patched
	@passed=0; failed=0; for check in $(ECO_CHECKS); do \
	  echo "---- $$check (release 1.1)"; \
	  if $(MAKE) --no-print-directory $$check $(ECO_CHECK_SETTINGS); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "---- $$check FAILED"; fi; \
	done; echo "release 1.1 checks: $$passed passed, $$failed failed"; test $$failed -eq 0

.PHONY: eco-checks

# ---------------------------------------------------------------- failing case of release 1.0

# The patched testbench's status run on release 1.0's RTL must lose the BIST
# result to a status read shorter than the register, and on the patched RTL
# it must pass. The run's arguments are those of the ECO's design file.
ECO_CASE_DIR  = $(ECO_CHECKS_DIR)/case
ECO_CASE_ARGS = $(shell sed -n 's/^ *"\(+test=tap_status [^"]*\)".*/\1/p' $(ECO_DESIGN))
ECO_CASE_LOST = ^BENCH FAIL cycle [0-9]+: status read of ([0-9]|1[0-9]|2[0-8]) bits lost the BIST result

# RTL folder and files, its models, and the patched testbench
eco_case_sources = $(2) $(1)/models/ICGx1_ASAP7_75t_R.sv $(foreach memory,$(MEMORIES),$(1)/models/$(memory).sv) \
                   $(ECO_SOURCE)/model/wiq_model_pkg.sv $(ECO_SOURCE)/tb/wiq_bench_pkg.sv $(ECO_SOURCE)/tb/winslow_iq_tb.sv

# The fault's path holds brackets, so globbing is off.
eco-case-release-1.0: $(ECO_SOURCE)/.patched
	@mkdir -p $(ECO_CASE_DIR)
	@test -n "$(ECO_CASE_ARGS)" || { echo "FAIL  eco-case  no tap_status run in $(ECO_DESIGN)"; exit 1; }
	@set -f; failed=0; log=$(ECO_CASE_DIR)/release-1.0.log; \
	  $(SIMULATOR) $(SIMULATOR_OPTIONS) --top winslow_iq_tb $(call eco_case_sources,$(RTL_DIR),$(RTL_FILES)) \
	    $(ECO_CASE_ARGS) > $$log 2>&1; \
	  lost=$$(grep -E '$(ECO_CASE_LOST)' $$log | cut -c1-160); \
	  if [ -n "$$lost" ] && grep -qE '^BENCH FAIL [0-9]+ errors' $$log; then \
	    echo "$$lost" | sed 's/^/caught $@: /'; \
	  else grep -q '^BENCH' $$log || tail -15 $$log; echo "MISSED $@: no short status read lost the result, $$log"; \
	    failed=1; fi; \
	  log=$(ECO_CASE_DIR)/release-1.1.log; \
	  $(SIMULATOR) $(SIMULATOR_OPTIONS) --top winslow_iq_tb $(call eco_case_sources,$(ECO_SOURCE)/rtl,$(ECO_RTL_FILES)) \
	    $(ECO_CASE_ARGS) > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log; then echo "PASS  eco-case  tap_status on the patched RTL"; \
	  else grep '^BENCH' $$log || tail -15 $$log; echo "FAIL  eco-case  tap_status on the patched RTL, $$log"; \
	    failed=1; fi; \
	  exit $$failed

.PHONY: eco-case-release-1.0

# ---------------------------------------------------------------- mutants of the patched TAP

# Each case is a sed script on the patched TAP, which its line "# patches
# FILE" names. Its copy takes the place of wiq_tap.sv in the three TAP runs of
# the ECO's design file and in the TAP's unit bench, and at least one of them
# must fail. Without a mutant every run must pass.
ECO_MUTANT_DIR   = $(ECO_CHECKS_DIR)/mutants
ECO_MUTANT_CASES = $(wildcard tests/cases/tap_mutant_*.sed)
ECO_MUTANT_TESTS = tap_status tap_start tap_legacy
ECO_MUTANT_RUNS  = $(ECO_MUTANT_TESTS) unit
ECO_MUTANT_JOBS  = 4
ECO_TAP          = $(ECO_SOURCE)/rtl/wiq_tap.sv
ECO_UNIT_BENCH   = $(ECO_SOURCE)/tests/unit/wiq_bist_tap_tb.sv

# plusargs of one run of the design file
eco_run_args = $(shell sed -n 's/^ *"\(+test=$(1)\( [^"]*\)*\)".*/\1/p' $(ECO_DESIGN))

eco_mutant_absent = $(strip $(foreach test,$(ECO_MUTANT_TESTS),$(if $(call eco_run_args,$(test)),,$(test))))

# patched RTL with the TAP of a case
eco_mutant_rtl = $(patsubst $(ECO_TAP),$(1),$(ECO_RTL_FILES))
eco_models     = $(ECO_SOURCE)/rtl/models/ICGx1_ASAP7_75t_R.sv $(foreach memory,$(MEMORIES),$(ECO_SOURCE)/rtl/models/$(memory).sv)

# The case name "original" holds the unchanged TAP. A run that ends without
# a verdict line leaves "RUN ERROR" in its log.
define eco_mutant_rule
$(ECO_MUTANT_DIR)/%/$(1).log: $(ECO_MUTANT_DIR)/%/wiq_tap.sv
	@set -f; $(SIMULATOR) $(SIMULATOR_OPTIONS) --top winslow_iq_tb \
	  $$(call eco_case_sources,$(ECO_SOURCE)/rtl,$$(call eco_mutant_rtl,$$<)) $$(call eco_run_args,$(1)) \
	  > $$@ 2>&1 || echo "RUN ERROR exit $$$$?" >> $$@
endef

$(foreach test,$(ECO_MUTANT_TESTS),$(eval $(call eco_mutant_rule,$(test))))

$(ECO_MUTANT_DIR)/%/unit.log: $(ECO_MUTANT_DIR)/%/wiq_tap.sv
	@$(SIMULATOR) $(SIMULATOR_OPTIONS) --top wiq_bist_tap_tb $(call eco_mutant_rtl,$<) $(eco_models) $(ECO_UNIT_BENCH) \
	  > $@ 2>&1 || echo "RUN ERROR exit $$?" >> $@

# Simulations run one thread each, at most ECO_MUTANT_JOBS at a time.
eco-tap-mutants: $(ECO_SOURCE)/.patched
	@test -n "$(ECO_MUTANT_CASES)" || { echo "FAIL  eco-tap-mutants  no case tests/cases/tap_mutant_*.sed"; exit 1; }
	@test -n "$(filter $(ECO_TAP),$(ECO_RTL_FILES))" || { echo "FAIL  eco-tap-mutants  no $(ECO_TAP)"; exit 1; }
	@test -z "$(eco_mutant_absent)" || { echo "FAIL  eco-tap-mutants  no run $(eco_mutant_absent) in $(ECO_DESIGN)"; exit 1; }
	@rm -rf $(ECO_MUTANT_DIR) && mkdir -p $(ECO_MUTANT_DIR)/original
	@cp $(ECO_TAP) $(ECO_MUTANT_DIR)/original/wiq_tap.sv
	@failed=0; names=original; \
	for case in $(ECO_MUTANT_CASES); do \
	  name=$$(basename $$case .sed); target=$$(sed -n 's/^# patches //p' $$case); \
	  case "$$target" in build/*) target=$(BUILD)/$${target#build/} ;; esac; \
	  if [ "$$target" != "$(ECO_TAP)" ]; then echo "MISSED $$case: patches '$$target', not the patched TAP"; failed=1; continue; fi; \
	  mkdir -p $(ECO_MUTANT_DIR)/$$name; \
	  if ! sed -f $$case $$target > $(ECO_MUTANT_DIR)/$$name/wiq_tap.sv || cmp -s $$target $(ECO_MUTANT_DIR)/$$name/wiq_tap.sv; then \
	    echo "MISSED $$case: patched nothing"; failed=1; continue; fi; \
	  echo $$case > $(ECO_MUTANT_DIR)/$$name/case; names="$$names $$name"; \
	done; \
	logs=$$(for name in $$names; do for run in $(ECO_MUTANT_RUNS); do echo $(ECO_MUTANT_DIR)/$$name/$$run.log; done; done); \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j $(ECO_MUTANT_JOBS) THREADS=1 $$logs || failed=1; \
	for name in $$names; do \
	  caught=; passed=; unknown=; case=$$(cat $(ECO_MUTANT_DIR)/$$name/case 2>/dev/null); \
	  for run in $(ECO_MUTANT_RUNS); do \
	    log=$(ECO_MUTANT_DIR)/$$name/$$run.log; \
	    if grep -q '^BENCH FAIL' $$log; then caught="$$caught $$run"; \
	    elif grep -q '^BENCH PASS' $$log && ! grep -q '^RUN ERROR' $$log; then passed="$$passed $$run"; \
	    else unknown="$$unknown $$run"; fi; \
	  done; \
	  if [ $$name = original ]; then \
	    if [ -z "$$caught$$unknown" ]; then echo "PASS  eco-tap-mutants  without a mutant:$$passed"; \
	    else echo "FAIL  eco-tap-mutants  without a mutant, failed:$$caught, no verdict:$$unknown"; failed=1; fi; \
	  elif [ -n "$$caught" ]; then \
	    run=$$(echo $$caught | cut -d' ' -f1); \
	    line=$$(grep -m1 -E '^(BENCH FAIL|ERROR )' $(ECO_MUTANT_DIR)/$$name/$$run.log); \
	    echo "caught $$case: [$${caught# }] $$line" | cut -c1-200; \
	  elif [ -n "$$unknown" ]; then \
	    echo "MISSED $$case: no verdict from$$unknown"; failed=1; \
	  else echo "MISSED $$case"; failed=1; fi; \
	done; exit $$failed

.PHONY: eco-tap-mutants

# ---------------------------------------------------------------- hand-off views

# The ECO top's views sit beside release 1.0's under their own names. Its
# timing views come a corner a session, as the top's do, and its LEF is the
# top's abstract drawn again from the ECO's database.
ECO_VIEWS = $(ECO_BUILD)/views

$(ECO_BUILD)/stamps/abstract.sha: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.spef flow/$(TOP)/setup.tcl \
                                  flow/$(TOP)/abstract.tcl $(COMMON_TCL) $(call sdc_file,$(TOP)) $(top_views) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_VERSION) $(VIEW_CORNERS))

define eco_view_rule
$(ECO_VIEWS)/$(TOP)_$(1).lib $(if $(filter slow,$(1)),$(ECO_VIEWS)/$(TOP).lef) &: $(ECO_BUILD)/stamps/abstract.sha
	@mkdir -p $(ECO_VIEWS)
	$$(call eco_layout,abstract_$(1),CORNER=$(1) VIEW_DIR=$(abspath $(ECO_VIEWS)) STAGE=abstract \
	  PARASITICS=$(ECO_BUILD)/final.spef,flow/$(TOP)/abstract.tcl)

$(ECO_HANDOFF)/$(ECO)_$(1).lib: $(ECO_VIEWS)/$(TOP)_$(1).lib
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call eco_view_rule,$(corner))))

$(ECO_HANDOFF)/$(ECO).lef: $(ECO_VIEWS)/$(TOP).lef
	@mkdir -p $(@D)
	cp $< $@

define eco_mode_sdc_rule
$(ECO_HANDOFF)/$(ECO)_$(1).sdc: $(ECO_BUILD)/final.odb constraints/$(TOP)/$(1).sdc constraints/$(TOP)/common.sdc \
                                flow/common/mode_sdc.tcl
	@mkdir -p $$(@D)
	@$(call eco_environment,final) MODE_SDC=constraints/$(TOP)/$(1).sdc SDC_OUT=$$@ \
	  $(LAYOUT) $(LAYOUT_LOG) $(ECO_BUILD)/logs/sdc_$(1).log flow/common/mode_sdc.tcl > /dev/null 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/sdc_$(1).log; exit 1; }
endef

$(foreach mode,$(MODES),$(eval $(call eco_mode_sdc_rule,$(mode))))

define eco_handoff_copy
$(ECO_HANDOFF)/$(ECO)$(suffix $(1)): $(1)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

ECO_FILES = $(addprefix $(ECO_BUILD)/final.,odb def gds v spef)
$(foreach file,$(ECO_FILES),$(eval $(call eco_handoff_copy,$(file))))

eco-handoff: $(foreach file,$(ECO_FILES),$(ECO_HANDOFF)/$(ECO)$(suffix $(file))) $(ECO_HANDOFF)/$(ECO).lef \
             $(foreach corner,$(VIEW_CORNERS),$(ECO_HANDOFF)/$(ECO)_$(corner).lib) \
             $(foreach mode,$(MODES),$(ECO_HANDOFF)/$(ECO)_$(mode).sdc) $(ECO_CHAINS)

.PHONY: eco-handoff

# ---------------------------------------------------------------- pictures

# The cells around the TAP's core and around its register at the east end,
# for the run record
ECO_IMAGE_WINDOWS = tap:72:86:100:104 east:410:83:438:95

eco-images: $(TOP_FINAL).def $(ECO_BUILD)/final.def flow/$(ECO)/picture.py
	@mkdir -p runs/images
	@$(foreach window,$(ECO_IMAGE_WINDOWS),$(PYTHON_EXE) flow/$(ECO)/picture.py $(TOP_FINAL).def $(ECO_BUILD)/final.def \
	  runs/images/$(ECO)_$(word 1,$(subst :, ,$(window))).png $(wordlist 2,5,$(subst :, ,$(window))) \
	  $(CELL_LEFS) $(MEMORY_LEFS) $(ABSTRACT_LEF) &&) true

.PHONY: eco-images

# ---------------------------------------------------------------- TAP paths

$(ECO_BUILD)/reports/tap_paths.txt: $(ECO_BUILD)/final.spef $(ECO_BUILD)/plan.tcl flow/$(ECO)/paths.tcl
	$(call eco_layout,paths,,flow/$(ECO)/paths.tcl)

eco-paths: $(ECO_BUILD)/reports/tap_paths.txt

.PHONY: eco-paths
