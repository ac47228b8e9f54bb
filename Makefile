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
PLAN_STAGE = detail_place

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
CELL_GDS  = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
RC_RULES  = $(PLATFORM_DIR)/rcx_patterns.rules

# The platform's technology for streaming, with its layer map
STREAM_TECH  = $(PLATFORM_DIR)/KLayout/asap7.lyt
STREAM_EMPTY = fakeregfile_.*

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

# The own checks read their sources from these folders, which a release's
# patched copy can take over without touching the flow's inputs.
CHECK_RTL_DIR   ?= $(RTL_DIR)
BENCH_DIR       ?= tb
MODEL_DIR       ?= model
CHECK_RTL_FILES  = $(patsubst $(RTL_DIR)/%,$(CHECK_RTL_DIR)/%,$(RTL_FILES))

# The merged constraints of the modes drive the flow. A stage redoes when
# either file that they read changes.
sdc_file   = constraints/$(1)/flow.sdc
sdc_inputs = $(call sdc_file,$(1)) constraints/$(1)/common.sdc

SLVT_PRICE   = 0.04

ABSTRACT_DIR  = $(BUILD)/$(PARTITION)/abstract
ABSTRACT_LEF  = $(ABSTRACT_DIR)/$(PARTITION).lef
abstract_lib  = $(ABSTRACT_DIR)/$(PARTITION)_$(1).lib
ABSTRACT_CLOCK = $(ABSTRACT_DIR)/$(PARTITION)_clock.txt
abstract_clock = $(ABSTRACT_DIR)/$(PARTITION)_clock_$(1).txt
VIEW_CORNERS  = slow typical fast

black_boxes_$(PARTITION) =
black_boxes_$(TOP)       = $(PARTITION)

macro_lefs_$(PARTITION) = $(MEMORY_LEFS)
macro_lefs_$(TOP)       = $(MEMORY_LEFS) $(ABSTRACT_LEF)
macro_libs_$(PARTITION) = $(MEMORY_LIBS)
macro_libs_$(TOP)       = $(MEMORY_LIBS) $(call abstract_lib,$(1))

COMMON_TCL = flow/common/stage.tcl flow/common/spares.tcl flow/common/pins.tcl flow/common/scan.tcl $(LAYOUT_OPTIONS)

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
$(BUILD)/$(1)/stamps/synth.sha: $(RTL_FILES) tools/synth.tcl $(call sdc_inputs,$(1)) $(call macro_libs_$(1),slow) FORCE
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
                                    $(COMMON_TCL) $(call sdc_inputs,$(1)) $(macro_lefs_$(1)) \
                                    $(call macro_libs_$(1),slow) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$(LAYOUT_VERSION) '$(DONT_USE_CELLS)')

# power grid, scan flop swap and global placement, each from the stage before
$(BUILD)/$(1)/stamps/pdn.sha: $(BUILD)/$(1)/floorplan.odb flow/$(1)/setup.tcl flow/$(1)/pdn.tcl $(COMMON_TCL) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$(LAYOUT_VERSION) '$(DONT_USE_CELLS)')

$(BUILD)/$(1)/stamps/scan.sha: $(BUILD)/$(1)/pdn.odb flow/$(1)/setup.tcl flow/$(1)/scan.tcl $(COMMON_TCL) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$(LAYOUT_VERSION) '$(DONT_USE_CELLS)')

# Scan stitching joins global placement through its hook, once it exists.
$(BUILD)/$(1)/stamps/place.sha: $(BUILD)/$(1)/scan.odb flow/$(1)/setup.tcl flow/$(1)/place.tcl \
                                $(wildcard flow/$(1)/stitch.tcl flow/common/stitch.tcl) \
                                $(COMMON_TCL) $(call sdc_inputs,$(1)) $(call macro_libs_$(1),slow) FORCE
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

# floorplan and scan targets held against the legalized level, where every
# cell stands on a legal site, so that registers that global placement left
# over a blockage do not count
$(1)-check: $(BUILD)/$(1)/$(PLAN_STAGE).odb
	@LEVEL=$(1) DESIGN=$$< FLOW_DIR=flow $(LAYOUT) flow/common/check_plan.tcl 2>&1 | grep -E '^(pass|FAIL) |passed,'; \
	  exit $$$${PIPESTATUS[0]}

.PHONY: $(1)-synth $(foreach stage,$(STAGES),$(1)-$(stage)) $(1)-image $(1)-check
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ---------------------------------------------------------------- partition from placement to routing

# Each stage opens the database of the stage before it.
PARTITION_STAGES        = detail_place clock global_route route eco final
previous_detail_place   = place
previous_clock          = detail_place
previous_global_route   = clock
previous_route          = global_route
previous_eco            = route
previous_final          = eco

# Detailed routing alone takes more threads.
ROUTE_THREADS ?= 8
$(BUILD)/$(PARTITION)/route.odb $(BUILD)/$(PARTITION)/route.def: THREADS = $(ROUTE_THREADS)

define partition_stage
$(BUILD)/$(PARTITION)/stamps/$(1).sha: $(BUILD)/$(PARTITION)/$(previous_$(1)).odb flow/$(PARTITION)/setup.tcl \
                                       flow/$(PARTITION)/$(1).tcl $(COMMON_TCL) $(call sdc_inputs,$(PARTITION)) \
                                       $(call macro_libs_$(PARTITION),slow) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$(LAYOUT_VERSION) '$(DONT_USE_CELLS)')

$(BUILD)/$(PARTITION)/$(1).odb $(BUILD)/$(PARTITION)/$(1).def &: $(BUILD)/$(PARTITION)/stamps/$(1).sha
	$$(call run_layout,$(PARTITION),$(1))

$(PARTITION)-$(1): $(BUILD)/$(PARTITION)/$(1).odb
	$$(call scan_log,$(BUILD)/$(PARTITION)/logs/$(1).log)
	@if [ -s $(BUILD)/$(PARTITION)/reports/$(1)_drc.txt ]; then \
	  echo "routing violations left in $(BUILD)/$(PARTITION)/reports/$(1)_drc.txt"; exit 1; fi
endef

$(foreach stage,$(PARTITION_STAGES),$(eval $(call partition_stage,$(stage))))

FINAL = $(BUILD)/$(PARTITION)/final

# netlist of the final database, for sign-off and the top
$(FINAL).v: $(FINAL).odb

# parasitics of the routed partition
$(BUILD)/$(PARTITION)/stamps/extract.sha: $(FINAL).odb flow/$(PARTITION)/setup.tcl flow/$(PARTITION)/extract.tcl \
                                          $(COMMON_TCL) $(call sdc_inputs,$(PARTITION)) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_VERSION) $(RC_RULES))

$(FINAL).spef: $(BUILD)/$(PARTITION)/stamps/extract.sha
	$(call run_layout,$(PARTITION),extract,RC_RULES=$(RC_RULES))

$(PARTITION)-extract: $(FINAL).spef
	$(call scan_log,$(BUILD)/$(PARTITION)/logs/extract.log)

# GDS, merged from the DEF and the cells' layouts. The register files have
# no layout, so their cells stay empty.
$(BUILD)/$(PARTITION)/stream.lyt: $(STREAM_TECH) $(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS)
	@mkdir -p $(@D)
	$(call stream_tech,$(STREAM_TECH),$@,$(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS))

$(FINAL).gds: $(FINAL).def $(BUILD)/$(PARTITION)/stream.lyt $(CELL_GDS)
	@echo "$(PARTITION) gds: $(BUILD)/$(PARTITION)/logs/gds.log"
	@$(call stream,$(PARTITION),$(FINAL).def,$(BUILD)/$(PARTITION)/stream.lyt,$(CELL_GDS),$@,$(STREAM_EMPTY)) \
	  > $(BUILD)/$(PARTITION)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/$(PARTITION)/logs/gds.log; exit 1; }

$(PARTITION)-gds: $(FINAL).gds

$(PARTITION)-routed: $(FINAL).def $(FINAL).gds $(FINAL).spef

.PHONY: $(foreach stage,$(PARTITION_STAGES),$(PARTITION)-$(stage)) $(PARTITION)-extract $(PARTITION)-gds \
        $(PARTITION)-routed

# ---------------------------------------------------------------- partition views

# Views come from the routed partition and its extracted parasitics. Each
# corner's timing model comes from a session of its own, since a session
# with several corners loaded gives every view the slow clock-to-output.
$(BUILD)/$(PARTITION)/stamps/abstract.sha: $(FINAL).odb $(FINAL).spef flow/$(PARTITION)/setup.tcl \
                                           flow/$(PARTITION)/abstract.tcl $(COMMON_TCL) $(call sdc_inputs,$(PARTITION)) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_VERSION) $(VIEW_CORNERS))

define view_rule
$(call abstract_lib,$(1)) $(if $(filter slow,$(1)),$(ABSTRACT_LEF) $(ABSTRACT_CLOCK),$(call abstract_clock,$(1))) &: \
  $(BUILD)/$(PARTITION)/stamps/abstract.sha
	@mkdir -p $(ABSTRACT_DIR)
	$$(call run_layout,$(PARTITION),abstract,CORNER=$(1) VIEW_DIR=$(ABSTRACT_DIR) PARASITICS=$(FINAL).spef,_$(1))
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rule,$(corner))))

$(PARTITION)-abstract: $(ABSTRACT_LEF) $(ABSTRACT_CLOCK) $(foreach corner,$(VIEW_CORNERS),$(call abstract_lib,$(corner))) \
                      $(foreach corner,$(filter-out slow,$(VIEW_CORNERS)),$(call abstract_clock,$(corner)))

# ---------------------------------------------------------------- top from placement to routing

# The top takes the partition's stages, each from the stage before it, with
# the partition's views of every corner.
TOP_STAGES     = $(PARTITION_STAGES)
TOP_FINAL      = $(BUILD)/$(TOP)/final
top_views      = $(ABSTRACT_LEF) $(ABSTRACT_CLOCK) $(call abstract_clock,fast) \
                 $(foreach corner,$(VIEW_CORNERS),$(call abstract_lib,$(corner)))

# private, so that the stages before it keep their own thread count
$(BUILD)/$(TOP)/route.odb $(BUILD)/$(TOP)/route.def: private THREADS = $(ROUTE_THREADS)

define top_stage
$(BUILD)/$(TOP)/stamps/$(1).sha: $(BUILD)/$(TOP)/$(previous_$(1)).odb flow/$(TOP)/setup.tcl flow/$(TOP)/$(1).tcl \
                                 $(COMMON_TCL) $(call sdc_inputs,$(TOP)) $(top_views) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$(LAYOUT_VERSION) '$(DONT_USE_CELLS)')

$(BUILD)/$(TOP)/$(1).odb $(BUILD)/$(TOP)/$(1).def &: $(BUILD)/$(TOP)/stamps/$(1).sha
	$$(call run_layout,$(TOP),$(1))

$(TOP)-$(1): $(BUILD)/$(TOP)/$(1).odb
	$$(call scan_log,$(BUILD)/$(TOP)/logs/$(1).log)
endef

$(foreach stage,$(TOP_STAGES),$(eval $(call top_stage,$(stage))))

$(TOP_FINAL).v: $(TOP_FINAL).odb

# parasitics of the routed top, and its paths across the partitions
$(BUILD)/$(TOP)/stamps/extract.sha: $(TOP_FINAL).odb flow/$(TOP)/setup.tcl flow/$(TOP)/extract.tcl \
                                    $(COMMON_TCL) $(call sdc_inputs,$(TOP)) $(top_views) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_VERSION) $(RC_RULES))

$(TOP_FINAL).spef: $(BUILD)/$(TOP)/stamps/extract.sha
	$(call run_layout,$(TOP),extract,RC_RULES=$(RC_RULES))

$(TOP)-extract: $(TOP_FINAL).spef
	$(call scan_log,$(BUILD)/$(TOP)/logs/extract.log)

# GDS of the top with the partition's GDS merged in
$(BUILD)/$(TOP)/stream.lyt: $(STREAM_TECH) $(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS) $(ABSTRACT_LEF)
	@mkdir -p $(@D)
	$(call stream_tech,$(STREAM_TECH),$@,$(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS) $(ABSTRACT_LEF))

$(TOP_FINAL).gds: $(TOP_FINAL).def $(BUILD)/$(TOP)/stream.lyt $(CELL_GDS) $(FINAL).gds
	@echo "$(TOP) gds: $(BUILD)/$(TOP)/logs/gds.log"
	@$(call stream,$(TOP),$(TOP_FINAL).def,$(BUILD)/$(TOP)/stream.lyt,$(CELL_GDS) $(FINAL).gds,$@,$(STREAM_EMPTY)) \
	  > $(BUILD)/$(TOP)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/$(TOP)/logs/gds.log; exit 1; }

$(TOP)-gds: $(TOP_FINAL).gds

$(TOP)-routed: $(TOP_FINAL).def $(TOP_FINAL).gds $(TOP_FINAL).spef

.PHONY: $(foreach stage,$(TOP_STAGES),$(TOP)-$(stage)) $(TOP)-extract $(TOP)-gds $(TOP)-routed

# ---------------------------------------------------------------- hand-off views

# Each level's routed database and DEF, GDS, LEF, Liberty at each corner,
# netlist, SPEF, the SDC of each mode and the scan chain order. The top's
# views, like the partition's, come a corner a session from constraints
# without driving cells.
HANDOFF_DIR   = $(BUILD)/handoff
MODES         = func shift capture mbist
TOP_VIEW_DIR  = $(HANDOFF_DIR)/$(TOP)
top_view_lib  = $(TOP_VIEW_DIR)/$(TOP)_$(1).lib

$(BUILD)/$(TOP)/stamps/abstract.sha: $(TOP_FINAL).odb $(TOP_FINAL).spef flow/$(TOP)/setup.tcl \
                                     flow/$(TOP)/abstract.tcl $(COMMON_TCL) $(call sdc_inputs,$(TOP)) $(top_views) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_VERSION) $(VIEW_CORNERS))

define top_view_rule
$(call top_view_lib,$(1)) $(if $(filter slow,$(1)),$(TOP_VIEW_DIR)/$(TOP).lef) &: $(BUILD)/$(TOP)/stamps/abstract.sha
	@mkdir -p $(TOP_VIEW_DIR)
	$$(call run_layout,$(TOP),abstract,CORNER=$(1) VIEW_DIR=$(abspath $(TOP_VIEW_DIR)) PARASITICS=$(TOP_FINAL).spef,_$(1))
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call top_view_rule,$(corner))))

define mode_sdc_rule
$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc: $(BUILD)/$(1)/final.odb constraints/$(1)/$(2).sdc constraints/$(1)/common.sdc \
                                    flow/common/mode_sdc.tcl
	@mkdir -p $$(@D)
	@$(call stage_environment,$(1),final) MODE_SDC=constraints/$(1)/$(2).sdc SDC_OUT=$$@ \
	  $(LAYOUT) $(LAYOUT_LOG) $(BUILD)/$(1)/logs/sdc_$(2).log flow/common/mode_sdc.tcl > /dev/null 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/sdc_$(2).log; exit 1; }
endef

$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(eval $(call mode_sdc_rule,$(level),$(mode)))))

handoff_name = $(HANDOFF_DIR)/$(1)/$(if $(filter final.%,$(notdir $(2))),$(1)$(suffix $(2)),$(notdir $(2)))

define handoff_copy
$(call handoff_name,$(1),$(2)): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

PARTITION_HANDOFF = $(FINAL).odb $(FINAL).def $(FINAL).gds $(FINAL).v $(FINAL).spef $(ABSTRACT_LEF) \
                    $(foreach corner,$(VIEW_CORNERS),$(call abstract_lib,$(corner)))
TOP_HANDOFF       = $(TOP_FINAL).odb $(TOP_FINAL).def $(TOP_FINAL).gds $(TOP_FINAL).v $(TOP_FINAL).spef
$(foreach file,$(PARTITION_HANDOFF),$(eval $(call handoff_copy,$(PARTITION),$(file))))
$(foreach file,$(TOP_HANDOFF),$(eval $(call handoff_copy,$(TOP),$(file))))

handoff: $(foreach file,$(PARTITION_HANDOFF),$(call handoff_name,$(PARTITION),$(file))) \
         $(foreach file,$(TOP_HANDOFF),$(call handoff_name,$(TOP),$(file))) \
         $(TOP_VIEW_DIR)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(call top_view_lib,$(corner))) \
         $(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(HANDOFF_DIR)/$(level)/$(level)_$(mode).sdc)) \
         $(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(level)/$(level)_chains.txt) spare-lists

.PHONY: handoff

# ---------------------------------------------------------------- worst paths per mode

# Each routed level is timed in one session a mode and corner, on the flow's
# own extraction, as sign-off times it. The mode's summary joins the lines of
# its corners under one head.
MODE_CORNERS = slow fast
mode_corner_report = $(BUILD)/$(1)/reports/mode_$(2)_$(3).txt
mode_corner_log    = $(BUILD)/$(1)/logs/mode_$(2)_$(3).log

define mode_corner_rule
$(call mode_corner_report,$(1),$(2),$(3)): $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef constraints/$(1)/$(2).sdc \
                                           constraints/$(1)/common.sdc flow/common/mode_report.tcl \
                                           flow/$(1)/setup.tcl $(COMMON_TCL) $(if $(filter $(TOP),$(1)),$(top_views))
	@mkdir -p $$(@D) $(BUILD)/$(1)/logs
	@echo "$(1) $(2) $(3) paths: $(call mode_corner_log,$(1),$(2),$(3))"
	@$(call stage_environment,$(1),mode_$(2)_$(3)) MODE=$(2) CORNER=$(3) MODE_SDC=constraints/$(1)/$(2).sdc \
	  PARASITICS=$(BUILD)/$(1)/final.spef \
	  $(LAYOUT) $(LAYOUT_LOG) $(call mode_corner_log,$(1),$(2),$(3)) flow/common/mode_report.tcl > /dev/null 2>&1 \
	  || { rm -f $$@; tail -20 $(call mode_corner_log,$(1),$(2),$(3)); exit 1; }
	@if grep -E '$(LAYOUT_FAULTS)' $(call mode_corner_log,$(1),$(2),$(3)); then rm -f $$@; exit 1; fi
endef

define mode_report_rule
$(BUILD)/$(1)/reports/mode_$(2).txt: $(foreach corner,$(MODE_CORNERS),$(call mode_corner_report,$(1),$(2),$(corner)))
	@{ head -1 $$<; for report in $$^; do tail -n +2 $$$$report; done; } > $$@
	@cat $$@
endef

$(foreach level,$(LEVELS),$(foreach mode,$(MODES),\
  $(foreach corner,$(MODE_CORNERS),$(eval $(call mode_corner_rule,$(level),$(mode),$(corner))))\
  $(eval $(call mode_report_rule,$(level),$(mode)))))

modes: $(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(BUILD)/$(level)/reports/mode_$(mode).txt))

.PHONY: modes

# ---------------------------------------------------------------- checks

# Each case breaks one floorplan rule in a placed level as loaded, and the
# check must fail on the item that the case names, or on some item where it
# names none, not on an error of its own. CI has the partition's placement
# only; the spare cells' cases run at the top too once it is placed.
FLOORPLAN_CASES     = $(wildcard tests/cases/floorplan_*.tcl)
TOP_FLOORPLAN_CASES = $(wildcard tests/cases/floorplan_spare_*.tcl)

define floorplan_cases
	@failed=0; for case in $(2); do \
	  log=$(BUILD)/$(1)/logs/$$(basename $$case .tcl).log; \
	  item=$$(sed -n 's/^set case_fails //p' $$case); \
	  LEVEL=$(1) DESIGN=$(BUILD)/$(1)/$(PLAN_STAGE).odb FLOW_DIR=flow FAULT=$$case $(LAYOUT) flow/common/check_plan.tcl \
	    > $$log 2>&1; status=$$?; \
	  if [ -n "$$item" ]; then line=$$(grep "^FAIL  $$item " $$log | head -1); \
	  else line=$$(grep '^FAIL' $$log | head -1); fi; \
	  if [ $$status -ne 0 ] && [ -n "$$line" ]; then echo "caught $$case at $(1): $$line" | cut -c1-200; \
	  else echo "MISSED $$case at $(1)"; failed=1; fi; done; exit $$failed
endef

check-cases: $(BUILD)/$(PARTITION)/$(PLAN_STAGE).odb
	$(call floorplan_cases,$(PARTITION),$(FLOORPLAN_CASES))

check-cases-top: $(BUILD)/$(TOP)/$(PLAN_STAGE).odb
	$(call floorplan_cases,$(TOP),$(TOP_FLOORPLAN_CASES))

.PHONY: check-cases-top

# ---------------------------------------------------------------- groups

synth:     $(foreach level,$(LEVELS),$(level)-synth)
floorplan: $(foreach level,$(LEVELS),$(level)-floorplan)
pdn:       $(foreach level,$(LEVELS),$(level)-pdn)
scan:      $(foreach level,$(LEVELS),$(level)-scan)
place:     $(foreach level,$(LEVELS),$(level)-place)
images:    $(foreach level,$(LEVELS),$(level)-image)
check:     $(foreach level,$(LEVELS),$(level)-check) check-cases check-cases-top

# Everything is built, while the stage targets above fail on the faults that
# their logs show.
all: $(foreach level,$(LEVELS),$(BUILD)/$(level)/place.odb $(BUILD)/$(level)/images/place.png) \
     $(PARTITION)-routed $(PARTITION)-abstract $(TOP)-routed handoff modes

clean-flow:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))

.PHONY: all synth floorplan pdn scan place images check check-cases clean-flow $(PARTITION)-abstract

# ---------------------------------------------------------------- scan

include mk/scan.mk

include mk/spares.mk

include mk/ci.mk

# ---------------------------------------------------------------- own checks

include mk/checks.mk
include mk/failbits.mk

# ---------------------------------------------------------------- breakdowns

include mk/timing.mk
include mk/area.mk
include mk/power.mk

# ---------------------------------------------------------------- named paths

# The worst paths of both loops, the group bus, the ring and the relay
$(PARTITION)-links: $(BUILD)/$(PARTITION)/place.odb
	$(call run_layout,$(PARTITION),links)

$(TOP)-links: $(BUILD)/$(TOP)/place.odb
	$(call run_layout,$(TOP),links)

links: $(PARTITION)-links $(TOP)-links

.PHONY: links $(PARTITION)-links $(TOP)-links

# ---------------------------------------------------------------- overview picture

# The README's picture of the routed top, committed with the run that made it
README_IMAGE = doc/images/winslow_iq.png
README_STAGE ?= final

readme-image: $(BUILD)/$(TOP)/$(README_STAGE).def flow/common/picture.tcl
	@mkdir -p $(dir $(README_IMAGE)) $(BUILD)/$(TOP)/logs
	@LEVEL=$(TOP) DEF_FILE=$< IMAGE=$(abspath $(README_IMAGE)) PIXELS=1400 OVERVIEW=1 MACRO_LEFS="$(macro_lefs_$(TOP))" \
	  $(PICTURE) -log $(BUILD)/$(TOP)/logs/readme_picture.log flow/common/picture.tcl > /dev/null 2>&1

.PHONY: readme-image

# Pictures for the run records, made from each level's DEF of one stage
RUN_STAGE ?= place

run-images: $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(RUN_STAGE).def) flow/common/picture.tcl
	@mkdir -p runs/images
	@$(foreach level,$(LEVELS),LEVEL=$(level) DEF_FILE=$(BUILD)/$(level)/$(RUN_STAGE).def \
	  IMAGE=$(abspath runs/images/$(level)_$(RUN_STAGE).png) PIXELS=720 MACRO_LEFS="$(macro_lefs_$(level))" \
	  $(PICTURE) -log $(BUILD)/$(level)/logs/run_picture.log flow/common/picture.tcl > /dev/null 2>&1 &&) true

.PHONY: run-images

# Pictures of each routed level with its spare clusters marked, for the run
# records
SPARE_PICTURE_LEFS = $(CELL_LEFS) $(MEMORY_LEFS) $(ABSTRACT_LEF)

spare-images: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.def) flow/common/spare_picture.py
	@mkdir -p runs/images
	@$(foreach level,$(LEVELS),$(PYTHON_EXE) flow/common/spare_picture.py $(BUILD)/$(level)/final.def \
	  runs/images/$(level)_spares.png 900 $(SPARE_PICTURE_LEFS) &&) true

.PHONY: spare-images

# ---------------------------------------------------------------- sign-off inputs

# The top's bump feed points, as the power grid stage writes them
power-sources: $(BUILD)/$(TOP)/pdn.odb
	cp $(BUILD)/$(TOP)/reports/power_sources.toml signoff/winslow_iq.power.toml

.PHONY: power-sources

# ---------------------------------------------------------------- sign-off

# Both levels from a clean checkout to GDS, sign-off of the partition, and
# then of the top, which reads the partition's run, beside the project's own
# checks, which read only the build. Every step runs, and the target fails if
# any of them failed. Sign-off records its figures in runs/signoff.csv, to be
# committed with the run's record.
SIGNOFF_JOBS     ?= 12
TOP_SIGNOFF_JOBS ?= 10
SIGNOFF_FLAGS    ?= --record
OWN_LOG           = $(BUILD)/checks/own.log

# The partition signs off first, into sign-off's default folder, and then the
# top, which counts each partition copy at the power_mw of the report there.
# Where that report is missing the top counts the copies as nothing, so the
# step between the two runs fails the target when the report or its figure
# is missing.
PARTITION_REPORT = build/signoff/$(PARTITION)/report.json
partition_power  = import json, sys; power = json.load(open(sys.argv[1]))["figures"]["power_mw"]; \
                   assert isinstance(power, (int, float)) and power > 0; print(power)

signoff: all
	@mkdir -p $(dir $(OWN_LOG)); failed=0; \
	signoff run signoff/$(PARTITION).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed=1; \
	power=$$(python3 -c '$(partition_power)' $(PARTITION_REPORT) 2> /dev/null); \
	if [ -n "$$power" ]; then echo "signoff: the top counts each partition copy at $$power mW, $(PARTITION_REPORT)"; \
	else echo "FAIL  signoff  no power_mw in $(PARTITION_REPORT), so the top would count no partition copy"; failed=1; fi; \
	( status=0; \
	  $(MAKE) --no-print-directory -k scan-check scan-sim SCAN_STAGE=final || status=1; \
	  $(MAKE) --no-print-directory -k checks check-cases-own || status=1; \
	  $(MAKE) --no-print-directory -k fail-bits || status=1; \
	  $(MAKE) --no-print-directory -k check scan-cases spare-guard-cases || status=1; \
	  $(MAKE) --no-print-directory -k tap-mutants scan-en-cases scan-en-shift-cases || status=1; \
	  exit $$status ) > $(OWN_LOG) 2>&1 & own=$$!; \
	signoff run signoff/$(TOP).toml -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed=1; \
	$(MAKE) --no-print-directory extraction-compare extraction-compare-cases || failed=1; \
	wait $$own || failed=1; \
	echo "---- own checks: $(OWN_LOG)"; cat $(OWN_LOG); \
	test $$failed -eq 0

.PHONY: signoff
