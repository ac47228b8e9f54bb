# -----------------------------------------------------------------------------
# setup.tcl  Floorplan plan of the top level
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/pins.tcl

# ---------------------------------------------------------------- outline

# The L is built up from the partition's outline: four partitions in a row
# along the south edge with their channels and end margins set the width, and
# the strip below them, the partitions and the corridor above them set the
# height of the notch's lower edge. The notch takes the north-east 35% of the
# width and 45% of the height.
set plan(partition)       wiq_cluster
set plan(partitions)      4
set plan(channel)         10.8
set plan(end_margin)      8.1
set plan(south_strip)     8.1
set plan(corridor)        45.0
set plan(notch_width)     0.35
set plan(notch_height)    0.45
set plan(die_margin)      1.08
set plan(site)            asap7sc7p5t
set plan(site_width)      0.054
set plan(row_height)      0.27

# ---------------------------------------------------------------- queue SRAMs

# Twelve queue SRAMs in back-to-back pairs, pins facing out, in one row in the
# west arm that ends short of the notch's inner corner. The gap between pairs
# keeps rows long enough for taps and room for the pin buffers.
set plan(memory)          fakeregfile_32x46
set plan(memory_orients)  {R0 MY}
set plan(memory_gap)      16.2
set plan(memory_rise)     5.4
set plan(memory_setback)  10.8
set plan(halo)            2.0

# ---------------------------------------------------------------- layers

set plan(signal_layers)   M2-M7
set plan(clock_layers)    M4-M7
set plan(top_layer)       M7
set plan(pin_layer_ns)    M5
set plan(pin_layer_ew)    M4

# ---------------------------------------------------------------- pins

# Stretches of the outer edges as shares of the die's width or height.
set plan(pins) {
  south 0.01 0.99 {iss_ wb_}
  west  0.30 0.98 {flush rp_ tck trst_n tms tdi tdo scan_ test_mode rst_n}
}

# Decoded groups enter on the notch's two inner edges, the clock at its
# inner corner.
set plan(notch_pins)      {dec_valid dec_ready dec_slot_valid dec_uop}
set plan(clock_pin)       clk

# ---------------------------------------------------------------- power

# M8 and M9 carry each rail from bumps 50 um apart, the two rails offset by
# half a pitch.
set plan(bump_pitch)      50.0
set plan(bump_strap)      1.6

# ---------------------------------------------------------------- scan

# The test access port runs on tck and stays off the chains, and so does the
# reset synchronizer.
set plan(scan_excluded)   {u_tap.* u_reset_sync.*}

# ---------------------------------------------------------------- placement

set plan(density)         0.60
