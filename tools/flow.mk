# -----------------------------------------------------------------------------
# flow.mk  Tools of the implementation flow and their options
# -----------------------------------------------------------------------------

THREADS ?= 4

# ---------------------------------------------------------------- synthesis

SYNTHESIS         = gatesyn tools/synth.tcl
SYNTHESIS_VERSION = $(shell gatesyn --version)

# ---------------------------------------------------------------- layout

# Every stage script runs in one session that exits at its end.
LAYOUT         = laypnr -exit -no_splash -threads $(THREADS)
LAYOUT_LOG     = -log
LAYOUT_VERSION = $(shell laypnr --version)

# ---------------------------------------------------------------- pictures

# The layout tool draws no pictures, so images come from the open tool on the DEF.
PICTURE         = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)
PICTURE_VERSION = $(shell openroad -version)

# ---------------------------------------------------------------- stage faults

# Messages of the layout tool after which a stage fails: a constraint that
# matches nothing or does nothing, an untimed endpoint, an unplaced macro, and
# any error, among them a supply that does not reach every shape.
LAYOUT_FAULTS = \[WARNING STA-[0-9]+\] .*(not found|does nothing)|unconstrained endpoints|PPL-0015|\[ERROR
