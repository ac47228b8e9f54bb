# -----------------------------------------------------------------------------
# setup.tcl  Floorplan plan of the cluster partition
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/pins.tcl

# ---------------------------------------------------------------- outline

# Cells and payload SRAMs fill 54% of the core, and the outline is wide and
# flat (about 100 x 71 um) so that the group bus lands on its north edge.
set plan(utilization)  0.54
set plan(aspect)       0.71
set plan(die_margin)   1.08
set plan(site)         asap7sc7p5t
set plan(site_width)   0.054
set plan(row_height)   0.27

# ---------------------------------------------------------------- macros

# Payload SRAMs go in back-to-back pairs on the south edge, pins facing out
# into the logic. Each entry is the pair's west edge as a share of the core.
set plan(memory)         fakeregfile_64x64
set plan(memory_pairs)   {0.24 0.62}
set plan(memory_orients) {R0 MY}
set plan(halo)           2.0

# ---------------------------------------------------------------- layers

set plan(signal_layers)  M2-M6
set plan(clock_layers)   M4-M6
set plan(top_layer)      M6
set plan(pin_layer_ns)   M5
set plan(pin_layer_ew)   M4
set plan(supply_pins)    M6

# ---------------------------------------------------------------- pins

# Stretches of each edge as shares of the die's width or height, west to
# east and south to north.
set plan(pins) {
  north 0.00 0.05 {ring_in_}
  north 0.05 0.47 {grp_}
  north 0.53 0.94 {tag_ far_ crd_ bist_ scan_ test_mode flush rst_n}
  north 0.95 1.00 {ring_out_}
  south 0.02 0.98 {iss_}
}
set plan(clock_pin)      {north 0.50 clk}

# ---------------------------------------------------------------- placement

set plan(density)        0.62
