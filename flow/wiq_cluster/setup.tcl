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

# The core was fixed at RTL freeze from the synthesized cells and SRAMs at
# that utilization, and the top's L is built from it. Later RTL changes leave
# it as it is: release 3.0's payload gates add 5.8 um2 of synthesized cells,
# which would widen the core by one site and move every bump of the top.
set plan(core_size)    {106.002 75.060}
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
set plan(memory_pin_layer) M4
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
set plan(port_buffer)    BUFx4_ASAP7_75t_R
set plan(input_buffer)   BUFx2_ASAP7_75t_R

# ---------------------------------------------------------------- spare cells

# Every register stays within 20 um of a complete cluster. A cluster at the
# centre of each cell of a 4 x 3 grid over the core (26.5 x 25.0 um) reaches
# 18.2 um to the cell's corners; a centre on an SRAM moves to the nearest
# legal place, where there are no registers to serve.
set plan(spare_distance) 20.0
set plan(spare_grid)     {4 3}
set plan(spare_reach)    15.0

proc spare_regions {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]] \
                     {*}$::plan(spare_grid)]]
}

# ---------------------------------------------------------------- clock tree

# The tree grows from clk at the middle of the north edge. Its wires are
# estimated on M5, where the trunk runs, and its root nets take double width
# and spacing.
set plan(clock_port)         clk
set plan(clock_layer)        M5
set plan(clock_root_buffer)  BUFx12f_ASAP7_75t_L
set plan(clock_buffers)      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set plan(clock_max_skew)     25
set plan(clock_root_rule)    clock_root

# The kit's width tables allow no double width on M3 to M6, only the minimum
# or the next width up, so root nets take that one on M5 and M6, with double
# spacing. On M4 they keep the minimum, since a wide M4 wire meets the via
# stacks of the grid at every M5 strap.
set plan(clock_root_widths)  {M2 *1 M3 *1 M4 *1 M5 0.120 M6 0.160}
set plan(clock_root_spacing) *2

# ---------------------------------------------------------------- repair

# Slack kept in hand in ps. Hold inside the partition reads a few ps worse in
# the flat timing of the top than alone, so hold keeps a margin too.
set plan(repair_corners)     {slow fast}
set plan(setup_margin)       10

# Cells keep their size unless the paths through them keep twice the setup
# margin, and the nets that they drive stay under the slew bound, in ps: the
# kit allows 320 ps, and repair aims under 192 ps at the partitions' pins.
set plan(downsize_margin)    20
set plan(downsize_slew)      180

# test_mode is timed in the flow alone, as an input that arrives with the
# clock, and the top reaches the farthest copy's pin about 290 ps after it,
# which the partition's view allows only with its tree at repair's sizes: so
# downsized, the tree took the top's path to u_cluster3 to -5.8 ps (run 14).
set plan(downsize_kept_ports) {test_mode}

# SRAM pins that one tie cell drives: six write-mask pins of 5 fF load a
# TIEHIx1 to about two thirds of its 46 fF limit with their wire.
set plan(memory_tie_loads)   6
set plan(hold_margin)        10
set plan(slvt_share)         0.35
set plan(hold_area_share)    0.08

# ---------------------------------------------------------------- routing

# Share of each layer's tracks that global routing holds back for the
# detailed router.
set plan(layer_adjustments)  {M2 0.40 M3 0.30 M4 0.15 M5 0.15 M6 0.10}

# Rows keep the implant of their cells' threshold, so each threshold needs
# its own fillers.
set plan(fillers)            {DECAPx*_ASAP7_75t_R DECAPx*_ASAP7_75t_L DECAPx*_ASAP7_75t_SL
                              FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}

# ---------------------------------------------------------------- ECO

# Slack that an ECO round aims for beyond zero. Sign-off read a group-bus
# input path 5 ps below the flow's extraction in release 2.0's first build,
# through the later clock of its capturing flop, so setup keeps more in hand.
set plan(eco_setup_margin)   8
set plan(eco_hold_margin)    7

# The round also runs while hold is under this floor: the hold goal of 5 ps
# and the 0.3 ps by which the flow reads the partition's fast-corner hold
# better than sign-off (release 3.0's extraction comparison), rounded up.
set plan(eco_hold_floor)     6

# Hold slack that a hold buffer must leave beyond the margin before the ECO
# round takes it out: more than one buffer's delay at the fast corner.
set plan(hold_buffer_room)   25

# ---------------------------------------------------------------- power grid

# Straps as width, spacing between the rails and pitch of a pair, in um. The
# M6 straps are the supply pins that the top's M7 straps land on.
set plan(grid_m5)            {0.12  0.072 1.8}
set plan(grid_m6)            {0.288 0.096 2.7}
