# -----------------------------------------------------------------------------
# Makefile  Implementation flow of Winslow-IQ
# -----------------------------------------------------------------------------

include tools/flow.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

BUILD     ?= build
RTL_DIR   ?= rtl
PARTITION  = wiq_cluster
TOP        = winslow_iq
LEVELS     = $(PARTITION) $(TOP)
STAGES     = floorplan pdn scan place

# ---------------------------------------------------------------- kit

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR       = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR       = $(PLATFORM_DIR)/lef

corner_tag_slow    = SS
corner_tag_typical = TT
corner_tag_fast    = FF

library_date_AO     = 211120.lib.gz
library_date_INVBUF = 220122.lib.gz
library_date_OA     = 211120.lib.gz
library_date_SIMPLE = 211120.lib.gz
library_date_SEQ    = 220123.lib

cell_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
              $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(corner_tag_$(1))_nldm_$(library_date_$(group))))

TECH_LEF  = $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# The register files have one timing view, which stands for every corner.
MEMORIES   = fakeregfile_32x46 fakeregfile_64x64
MEMORY_LEFS = $(foreach memory,$(MEMORIES),$(LEF_DIR)/$(memory).lef)
MEMORY_LIBS = $(foreach memory,$(MEMORIES),$(LIB_DIR)/$(memory).lib)

# The smallest sizes crowd the pins, as the platform notes. Scan flops come in
# after the floorplan, so flops are only those with a scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*

export PLATFORM_DIR TECH_LEF CELL_LEFS THREADS DONT_USE_CELLS

# ---------------------------------------------------------------- design

rtl_sources = $(wildcard $(RTL_DIR)/*.sv)
RTL_FILES   = $(filter %_pkg.sv,$(rtl_sources)) $(filter-out %_pkg.sv,$(rtl_sources))

# The merged constraints of the modes drive the flow.
sdc_file = constraints/$(1)/flow.sdc

SYNTH_EFFORT = medium
SLVT_PRICE   = 0.04

ABSTRACT_DIR  = $(BUILD)/$(PARTITION)/abstract
ABSTRACT_LEF  = $(ABSTRACT_DIR)/$(PARTITION).lef
abstract_lib  = $(ABSTRACT_DIR)/$(PARTITION)_$(1).lib
VIEW_CORNERS  = slow typical fast

black_boxes_$(PARTITION) =
black_boxes_$(TOP)       = $(PARTITION)

macro_lefs_$(PARTITION) = $(MEMORY_LEFS)
macro_lefs_$(TOP)       = $(MEMORY_LEFS) $(ABSTRACT_LEF)
macro_libs_$(PARTITION) = $(MEMORY_LIBS)
macro_libs_$(TOP)       = $(MEMORY_LIBS) $(call abstract_lib,$(1))

COMMON_TCL = flow/common/stage.tcl flow/common/pins.tcl flow/common/scan.tcl

# ---------------------------------------------------------------- content stamps

# A stage redoes when the content of its inputs changes, not their dates. Its
# stamp holds the settings and a hash of each input, and is rewritten only
# when that text changes.
.PHONY: FORCE
FORCE:

define stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' $(2); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

# ---------------------------------------------------------------- stage recipes

# Environment of a stage: level, corner libraries, netlist and constraints.
define stage_environment
LEVEL=$(1) STAGE=$(2) BUILD_DIR=$(BUILD)/$(1) FLOW_DIR=flow \
SDC_FILE=$(call sdc_file,$(1)) \
NETLIST=$(BUILD)/$(1)/synth/$(1).v \
MACRO_LEFS="$(macro_lefs_$(1))" \
LIBS_SLOW="$(call cell_libs,slow) $(call macro_libs_$(1),slow)" \
LIBS_TYPICAL="$(call cell_libs,typical) $(call macro_libs_$(1),typical)" \
LIBS_FAST="$(call cell_libs,fast) $(call macro_libs_$(1),fast)"
endef

define run_layout
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "$(1) $(2)$(4): $(BUILD)/$(1)/logs/$(2)$(4).log"
	@$(call stage_environment,$(1),$(2)) $(3) \
	  $(LAYOUT) $(LAYOUT_LOG) $(BUILD)/$(1)/logs/$(2)$(4).log flow/$(1)/$(2).tcl > /dev/null 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/logs/$(2)$(4).log; exit 1; }
	@if [ -f $(BUILD)/$(1)/reports/$(2).txt ]; then cat $(BUILD)/$(1)/reports/$(2).txt; fi
endef

# A stage's target fails on the faults that its log shows, while its
# database stays for the stages after it.
define scan_log
	@if grep -E '$(LAYOUT_FAULTS)' $(1) > $(1:.log=.faults); then \
	  echo "faults in $(1):"; head -20 $(1:.log=.faults); exit 1; fi
endef

# ---------------------------------------------------------------- rules of one level

define level_rules

# synthesis
$(BUILD)/$(1)/stamps/synth.sha: $(RTL_FILES) tools/synth.tcl $(call sdc_file,$(1)) $(call macro_libs_$(1),slow) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$(SYNTHESIS_VERSION) $(SYNTH_EFFORT) $(SLVT_PRICE) '$(DONT_USE_CELLS)' $(black_boxes_$(1)) $(call cell_libs,slow))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/stamps/synth.sha
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1) synth: $(BUILD)/$(1)/logs/synth.log"
	@LEVEL=$(1) SYNTH_DIR=$(BUILD)/$(1)/synth SDC_FILE=$(call sdc_file,$(1)) \
	RTL_FILES="$(RTL_FILES)" BLACK_BOXES="$(black_boxes_$(1))" \
	CELL_LIBS="$(call cell_libs,slow)" MACRO_LIBS="$(call macro_libs_$(1),slow)" \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SLVT_PRICE=$(SLVT_PRICE) \
	  $(SYNTHESIS) > $(BUILD)/$(1)/logs/synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/synth.log; exit 1; }
	@cat $(BUILD)/$(1)/synth/threshold.txt

$(1)-synth: $(BUILD)/$(1)/synth/$(1).v

# floorplan
$(BUILD)/$(1)/stamps/floorplan.sha: $(BUILD)/$(1)/synth/$(1).v flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl \
                                    $(COMMON_TCL) $(call sdc_file,$(1)) $(macro_lefs_$(1)) \
                                    $(call macro_libs_$(1),slow) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$(LAYOUT_VERSION) '$(DONT_USE_CELLS)')

# power grid, scan flop swap and global placement, each from the stage before
$(BUILD)/$(1)/stamps/pdn.sha: $(BUILD)/$(1)/floorplan.odb flow/$(1)/setup.tcl flow/$(1)/pdn.tcl $(COMMON_TCL) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$(LAYOUT_VERSION) '$(DONT_USE_CELLS)')

$(BUILD)/$(1)/stamps/scan.sha: $(BUILD)/$(1)/pdn.odb flow/$(1)/setup.tcl flow/$(1)/scan.tcl $(COMMON_TCL) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$(LAYOUT_VERSION) '$(DONT_USE_CELLS)')

$(BUILD)/$(1)/stamps/place.sha: $(BUILD)/$(1)/scan.odb flow/$(1)/setup.tcl flow/$(1)/place.tcl \
                                $(COMMON_TCL) $(call sdc_file,$(1)) $(call macro_libs_$(1),slow) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$(LAYOUT_VERSION) '$(DONT_USE_CELLS)')

$(foreach stage,$(STAGES),
$(BUILD)/$(1)/$(stage).odb $(BUILD)/$(1)/$(stage).def &: $(BUILD)/$(1)/stamps/$(stage).sha
	$$(call run_layout,$(1),$(stage))

$(1)-$(stage): $(BUILD)/$(1)/$(stage).odb
	$$(call scan_log,$(BUILD)/$(1)/logs/$(stage).log)
)

# picture of the placed level
$(BUILD)/$(1)/images/place.png: $(BUILD)/$(1)/place.def flow/common/picture.tcl
	@mkdir -p $$(@D) $(BUILD)/$(1)/logs
	@LEVEL=$(1) DEF_FILE=$$< IMAGE=$$(abspath $$@) MACRO_LEFS="$(macro_lefs_$(1))" \
	  $(PICTURE) -log $(BUILD)/$(1)/logs/picture.log flow/common/picture.tcl > /dev/null 2>&1

$(1)-image: $(BUILD)/$(1)/images/place.png

# floorplan and scan targets held against the placed level
$(1)-check: $(BUILD)/$(1)/place.odb
	@LEVEL=$(1) DESIGN=$$< FLOW_DIR=flow $(LAYOUT) flow/common/check_plan.tcl 2>&1 | grep -E '^(pass|FAIL) |passed,'; \
	  exit $$$${PIPESTATUS[0]}

.PHONY: $(1)-synth $(foreach stage,$(STAGES),$(1)-$(stage)) $(1)-image $(1)-check
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ---------------------------------------------------------------- partition views

# Each corner's timing model comes from a session of its own, since a session
# with several corners loaded gives every view the slow clock-to-output.
$(BUILD)/$(PARTITION)/stamps/abstract.sha: $(BUILD)/$(PARTITION)/place.odb flow/$(PARTITION)/setup.tcl \
                                           flow/$(PARTITION)/abstract.tcl $(COMMON_TCL) $(call sdc_file,$(PARTITION)) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_VERSION) $(VIEW_CORNERS))

define view_rule
$(call abstract_lib,$(1)) $(if $(filter slow,$(1)),$(ABSTRACT_LEF)) &: $(BUILD)/$(PARTITION)/stamps/abstract.sha
	@mkdir -p $(ABSTRACT_DIR)
	$$(call run_layout,$(PARTITION),abstract,CORNER=$(1) VIEW_DIR=$(ABSTRACT_DIR),_$(1))
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rule,$(corner))))

$(PARTITION)-abstract: $(ABSTRACT_LEF) $(foreach corner,$(VIEW_CORNERS),$(call abstract_lib,$(corner)))

# ---------------------------------------------------------------- checks

# Each case breaks one floorplan rule in the placed partition as loaded, and
# the check must fail on that rule, not on an error of its own.
FLOORPLAN_CASES = $(wildcard tests/cases/floorplan_*.tcl)

check-cases: $(BUILD)/$(PARTITION)/place.odb
	@failed=0; for case in $(FLOORPLAN_CASES); do \
	  log=$(BUILD)/$(PARTITION)/logs/$$(basename $$case .tcl).log; \
	  LEVEL=$(PARTITION) DESIGN=$< FLOW_DIR=flow FAULT=$$case $(LAYOUT) flow/common/check_plan.tcl > $$log 2>&1; \
	  if [ $$? -ne 0 ] && grep -q '^FAIL' $$log; then echo "caught $$case: $$(grep '^FAIL' $$log | head -1)"; \
	  else echo "MISSED $$case"; failed=1; fi; done; exit $$failed

# ---------------------------------------------------------------- groups

synth:     $(foreach level,$(LEVELS),$(level)-synth)
floorplan: $(foreach level,$(LEVELS),$(level)-floorplan)
pdn:       $(foreach level,$(LEVELS),$(level)-pdn)
scan:      $(foreach level,$(LEVELS),$(level)-scan)
place:     $(foreach level,$(LEVELS),$(level)-place)
images:    $(foreach level,$(LEVELS),$(level)-image)
check:     $(foreach level,$(LEVELS),$(level)-check) check-cases

# Everything is built, while the stage targets above fail on the faults that
# their logs show.
all: $(foreach level,$(LEVELS),$(BUILD)/$(level)/place.odb $(BUILD)/$(level)/images/place.png) \
     $(PARTITION)-abstract

clean-flow:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))

.PHONY: all synth floorplan pdn scan place images check check-cases clean-flow $(PARTITION)-abstract
