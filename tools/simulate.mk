# -----------------------------------------------------------------------------
# simulate.mk  Simulator of the netlist checks
# -----------------------------------------------------------------------------

# Netlists run with the kit's cell models and without their timing blocks.
SIMULATOR         = poppy sim
SIMULATOR_OPTIONS = -nospecify --timescale 1ns/1ps --threads $(THREADS) --error-exit 1
SIMULATOR_VERSION = $(shell poppy --version 2>&1 | head -1)
