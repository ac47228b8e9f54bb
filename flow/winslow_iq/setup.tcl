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
# keeps rows long enough for taps and room for the pin buffers. The row stops
# 35 um short of the corner, whose nearest VSS bumps the notch removes, since
# the SRAMs' current sets the top's IR drop there.
set plan(memory)          fakeregfile_32x46
set plan(memory_orients)  {R0 MY}
set plan(memory_gap)      16.2
set plan(memory_rise)     5.4
set plan(memory_setback)  35.1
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

# The router takes the notch as a wide obstruction, so a pin there keeps the
# wide-metal spacing of 72 nm from its edge. Pins stop two track pitches short.
set plan(notch_pin_setback) 0.096

# ---------------------------------------------------------------- power

# Bump sites stand 50 um apart over the whole L, VDD and VSS alternating in
# both directions, each a 16 um pad. M8 and M9 carry the rails in 2 um
# straps, the widest M8 takes, seven and a half pairs to each bump pitch.
set plan(bump_pitch)      50.0
set plan(bump_pad)        16.0
set plan(bump_strap)      2.0
set plan(bump_straps)     7.5

# Straps below M8 as width, spacing between the rails and pitch of a pair, in
# um. The M7 straps land on the partitions' M6 pins. M7 takes a pair every
# 5.4 um to carry the queue SRAMs' current down from M8, and M6 stays at 5.4,
# since a denser M6 left shorts in the corridor.
set plan(grid_m5)         {0.12  0.072 1.8}
set plan(grid_m6)         {0.288 0.096 5.4}
set plan(grid_m7)         {0.544 2.156 5.4}

# ---------------------------------------------------------------- scan

# The test access port runs on tck and stays off the chains, and so does the
# reset synchronizer.
set plan(scan_excluded)   {u_tap.* u_reset_sync.*}

# ---------------------------------------------------------------- spare cells

# Every register stays within 30 um of a complete cluster. Each region takes
# a grid of columns x rows with a cluster at the centre of each cell: the arm
# west of the notch down to the partitions' halos (8 x 4, 39.0 x 37.2 um,
# 26.9 um to a corner), the corridor east of the notch's west edge (5 x 1,
# 33.5 x 43.1 um, 27.3 um), the strip below the partitions (9 x 1) and the
# strips between and beside the partitions' halos (1 x 2 each), where the
# group bus registers stand. A centre on an SRAM's halo moves to the nearest
# legal place.
set plan(spare_distance) 30.0
set plan(spare_grid)     {arm {8 4} corridor {5 1} south {9 1} strip {1 2}}
set plan(spare_reach)    15.0

proc spare_regions {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] \
    x0 y0 x1 y1
  set margin $::plan(die_margin)
  set notch_x [expr {[figure notch_west] - $margin}]
  set notch_y [expr {[figure notch_bottom] - $margin}]

  # partitions' footprints with their halos, west to east
  set footprints {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::plan(partition)} {
      set box [$inst getBBox]
      lappend footprints [list [expr {[microns [$box xMin]] - $::plan(halo)}] [expr {[microns [$box yMin]] - $::plan(halo)}] \
                               [expr {[microns [$box xMax]] + $::plan(halo)}] [expr {[microns [$box yMax]] + $::plan(halo)}]]
    }
  }
  set footprints [lsort -real -index 0 $footprints]
  set low  [tcl::mathfunc::min {*}[lmap box $footprints {lindex $box 1}]]
  set high [tcl::mathfunc::max {*}[lmap box $footprints {lindex $box 3}]]

  set grid $::plan(spare_grid)
  set regions [list \
    [list $x0 $high $notch_x $y1 {*}[dict get $grid arm]] \
    [list $notch_x $high $x1 $notch_y {*}[dict get $grid corridor]] \
    [list $x0 $y0 $x1 $low {*}[dict get $grid south]]]
  set west $x0
  foreach box [concat $footprints [list [list $x1 0 $x1 0]]] {
    lappend regions [list $west $low [lindex $box 0] $high {*}[dict get $grid strip]]
    set west [lindex $box 2]
  }
  return $regions
}

# ---------------------------------------------------------------- placement

set plan(density)         0.60

# ---------------------------------------------------------------- ports

set plan(port_buffer)        BUFx2_ASAP7_75t_R

# ---------------------------------------------------------------- clock tree

# The trunk runs on M6 along the corridor from a root beside the clock pin to
# a centre buffer between u_cluster1 and u_cluster2, then to one buffer
# between each pair of partitions, and drops on M5 to a leaf buffer above each
# partition's clock pin. Every branch of a level has the same length. The
# trunk's height is a share of the corridor above the partitions.
set plan(clock_port)         clk
set plan(clock_layer)        M5
set plan(trunk_layers)       M5-M6
set plan(trunk_height)       0.35
set plan(trunk_leaf_rise)    2.7
set plan(trunk_buffer)       BUFx12f_ASAP7_75t_L
set plan(trunk_rule)         clock_trunk
set plan(clock_root_buffer)  BUFx12f_ASAP7_75t_L
set plan(clock_buffers)      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set plan(clock_max_skew)     25
set plan(memory_gate)        ICGx4_ASAP7_75t_R

# The register tree is delayed at its root by buffers of this kind until its
# mean latency meets the partitions' registers, within half a buffer.
set plan(clock_delay_buffer) BUFx4_ASAP7_75t_L
set plan(clock_delay_limit)  16

# ---------------------------------------------------------------- repair

# Slack kept in hand in ps at the slow and fast corners
set plan(repair_corners)     {slow fast}
set plan(setup_margin)       10

# Cells keep their size unless the paths through them keep twice the setup
# margin, and the nets that they drive stay under the slew bound, in ps: the
# kit allows 320 ps, and repair aims under 192 ps at the partitions' pins.
set plan(downsize_margin)    20
set plan(downsize_slew)      180

# The group bus's cells keep the group margin beyond that: global routes read
# its long branches to u_cluster3 up to 35 ps faster than their extraction,
# and downsized to 20 ps there one branch ended 23 ps past its late budget,
# beyond what the ECO round's few cells could mend (run 14).
set plan(downsize_bus_pins)  grp_*
set plan(downsize_bus_margin) 60

# Rounds of late-budget repair on global routes. Each round has about halved
# the worst miss (run 15: -62.7, -46.2 and -14.0 ps into u_cluster3 after two).
set plan(group_budget_rounds) 4

# Late-budget misses that global routing may leave to the ECO, which mended
# one of 23.2 ps on extracted wires (run 14).
set plan(group_budget_route_reach) 40

# SRAM pins that one tie cell drives: six write-mask pins of 5 fF load a
# TIEHIx1 to about two thirds of its 46 fF limit with their wire.
set plan(memory_tie_loads)   6
set plan(hold_margin)        10
set plan(slvt_share)         0.35
set plan(hold_area_share)    0.08

# The group bus keeps this much in hand at every copy against the partition's
# early budget: the partition's clock mismatch of 30 ps and the 10 ps by
# which the flow reads the top's hold better than sign-off.
set plan(group_margin)       40

# ---------------------------------------------------------------- routing

# Share of each layer's tracks that global routing holds back for the
# detailed router.
set plan(layer_adjustments)  {M2 0.40 M3 0.30 M4 0.15 M5 0.15 M6 0.10 M7 0.10}
# Each threshold flavour is filled with its own cells, so that the implant
# beside a cell stays its own.
set plan(fillers)            {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_*
                              DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
                              FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ---------------------------------------------------------------- ECO

# Slack that an ECO round aims for beyond zero. Sign-off read the decode
# inputs' fast-corner hold 2.6 ps below the flow's extraction in run 08, so
# hold keeps more in hand. Setup is repaired where it is under the goal of
# 5 ps: the round's tuning of the register tree can move a path inside the
# top by 25 ps (run 14).
set plan(eco_setup_floor)    5
set plan(eco_setup_margin)   8
set plan(eco_hold_margin)    8

# A further round runs while the extracted hold is under the floor: the hold
# goal of 5 ps and the 1.6 ps by which the flow reads the top's fast-corner
# hold better than sign-off (release 3.0's extraction comparison), rounded up.
set plan(eco_hold_floor)     7
set plan(eco_rounds)         3
