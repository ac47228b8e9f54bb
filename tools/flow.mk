# -----------------------------------------------------------------------------
# flow.mk  Tools of the implementation flow and their options
# -----------------------------------------------------------------------------

THREADS ?= 4

# ---------------------------------------------------------------- synthesis

SYNTHESIS         = gatesyn tools/synth.tcl
SYNTHESIS_VERSION = $(shell gatesyn --version)

# gatesyn's effort max searches longer on the sized cells and keeps the best
# of its builds at max, high and medium: 1.0% less cell area in the partition
# and 2.0% at the top after synthesis than medium gave (run 14), in about a
# minute and a half a level.
SYNTH_EFFORT = max

# ---------------------------------------------------------------- layout

# Every stage script runs in one session that exits at its end.
LAYOUT         = laypnr -exit -no_splash -threads $(THREADS)
LAYOUT_LOG     = -log
LAYOUT_VERSION = $(shell laypnr --version)

# The layout scripts take the tool's own options from this file.
LAYOUT_OPTIONS = tools/layout_options.tcl
export LAYOUT_OPTIONS

# ---------------------------------------------------------------- pictures

# The layout tool draws no pictures, so images come from the open tool on the DEF.
PICTURE         = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)
PICTURE_VERSION = $(shell openroad -version)

# ---------------------------------------------------------------- GDS

# KLayout merges the DEF with the cells' GDS through the flow scripts' merge
# script. Its technology is a run-time copy of the platform's that names the
# LEFs relative to the DEF's folder, where KLayout looks for them.
STREAM_VERSION = $(shell klayout -v)

define stream_tech
$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(1) --output $(2) \
  --lef-files $(3) --reference-dir $(dir $(2))
endef

define stream
GDS_ALLOW_EMPTY='$(6)' klayout -zz -rd design_name=$(1) -rd in_def=$(2) -rd tech_file=$(3) \
  -rd in_files="$(4)" -rd seal_file="" -rd layer_map="" -rd out_file=$(5) -r $(FLOW_HOME)/util/def2stream.py
endef

# ---------------------------------------------------------------- stage faults

# Messages of the layout tool after which a stage fails: a constraint that
# matches nothing or does nothing, an untimed endpoint, an unplaced macro, and
# any error, among them a supply that does not reach every shape.
LAYOUT_FAULTS = \[WARNING STA-[0-9]+\] .*(not found|does nothing)|unconstrained endpoints|PPL-0015|\[ERROR

# ---------------------------------------------------------------- tools present

# The flow's tools come with the machine. One that is missing fails the run
# at its start, not as a silent skip later.
FLOW_COMMANDS = gatesyn laypnr eqcheck poppy openroad klayout

tools-present:
	@missing=0; for command in $(FLOW_COMMANDS); do \
	  if ! command -v $$command > /dev/null 2>&1; then echo "$$command is not installed"; missing=1; fi; \
	done; exit $$missing

.PHONY: tools-present
