# -----------------------------------------------------------------------------
# floorplan.tcl  L-shaped outline, partitions, queue SRAMs and pins of the top
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/winslow_iq/setup.tcl

read_libraries slow
read_physical_views
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_sdc $::env(SDC_FILE)

proc on_sites {x} {
  return [expr {round($x / $::plan(site_width)) * $::plan(site_width)}]
}

proc on_rows {y} {
  return [expr {round($y / $::plan(row_height)) * $::plan(row_height)}]
}

# ---------------------------------------------------------------- outline

set partition_master [[ord::get_db] findMaster $plan(partition)]
set partition_width  [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]

set die_width    [expr {2 * $plan(end_margin) + $plan(partitions) * $partition_width \
                        + ($plan(partitions) - 1) * $plan(channel)}]
set notch_bottom [on_rows [expr {$plan(south_strip) + $partition_height + $plan(corridor)}]]
set die_height   [expr {2 * [on_rows [expr {$notch_bottom / (1.0 - $plan(notch_height)) / 2}]]}]
set notch_west   [on_sites [expr {$die_width * (1.0 - $plan(notch_width))}]]

# The die is a polygon, so the notch holds no rows, pins or wires.
set m $plan(die_margin)
set die_polygon  [list 0 0 $die_width 0 $die_width $notch_bottom $notch_west $notch_bottom \
                       $notch_west $die_height 0 $die_height]
set core_polygon [list $m $m [expr {$die_width - $m}] $m \
                       [expr {$die_width - $m}] [expr {$notch_bottom - $m}] \
                       [expr {$notch_west - $m}] [expr {$notch_bottom - $m}] \
                       [expr {$notch_west - $m}] [expr {$die_height - $m}] $m [expr {$die_height - $m}]]
initialize_floorplan -site $plan(site) -die_area $die_polygon -core_area $core_polygon
keep_figure core_area_um2 [expr {($die_width - 2 * $m) * ($notch_bottom - 2 * $m) \
                      + ($notch_west - 2 * $m) * ($die_height - $notch_bottom)}]

keep_figure notch_west   $notch_west
keep_figure notch_bottom $notch_bottom

puts [format "outline: partition %.3f x %.3f um, die %.3f x %.3f um, notch from x %.3f and y %.3f um" \
  $partition_width $partition_height $die_width $die_height $notch_west $notch_bottom]

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $plan(signal_layers) -clock $plan(clock_layers)

# ---------------------------------------------------------------- partitions

# Ring order runs west to east, all four in the same orientation.
set partitions {}
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  switch -- [[$inst getMaster] getName] \
    $plan(partition) {lappend partitions [$inst getName]} \
    $plan(memory)    {lappend memories [$inst getName]}
}
set partitions [lsort -dictionary $partitions]
set memories   [lsort -dictionary $memories]
if {[llength $partitions] != $plan(partitions)} {
  error "expected $plan(partitions) $plan(partition) instances, found [llength $partitions]"
}

# place_macro moves each macro by less than a track so that its pins lie on
# the routing tracks, since the router reaches no pin between tracks.
set x $plan(end_margin)
foreach name $partitions {
  place_macro -macro_name $name -location [list $x $plan(south_strip)] -orientation R0
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  set x [expr {$x + $partition_width + $plan(channel)}]
}

# ---------------------------------------------------------------- queue SRAMs

set memory_master [[ord::get_db] findMaster $plan(memory)]
set memory_width  [microns [$memory_master getWidth]]
set pair_count    [expr {[llength $memories] / 2}]
set row_width     [expr {$pair_count * 2 * $memory_width + ($pair_count - 1) * $plan(memory_gap)}]
set x [on_sites [expr {$notch_west - $plan(memory_setback) - $row_width}]]
set y [on_rows [expr {$notch_bottom + $plan(memory_rise)}]]
foreach {first second} $memories {
  foreach name [list $first $second] orient $plan(memory_orients) {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
    set x [expr {$x + $memory_width}]
  }
  set x [on_sites [expr {$x + $plan(memory_gap)}]]
}

# ---------------------------------------------------------------- taps and halos

block_macro_halos $plan(halo)
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x $plan(halo) -halo_width_y $plan(halo)

# ---------------------------------------------------------------- pins

# The clock enters at the notch's inner corner. The group's pins follow it in
# bit order, first west to east along the notch's lower edge, then south to
# north along its west edge, each edge taking its share by length.
lay_pins_along [list $plan(clock_pin)] $plan(pin_layer_ns) \
  $notch_west $notch_bottom [expr {$notch_west + 2.0}] $notch_bottom south $plan(notch_pin_setback)

set group_pins [ports_with_prefix $plan(notch_pins)]
set group_pins [lsort -dictionary $group_pins]
set lower_edge [expr {$die_width - $notch_west - 3.0}]
set west_edge  [expr {$die_height - $notch_bottom - 3.0}]
set lower_count [expr {round([llength $group_pins] * $lower_edge / ($lower_edge + $west_edge))}]
lay_pins_along [lrange $group_pins 0 [expr {$lower_count - 1}]] $plan(pin_layer_ns) \
  [expr {$notch_west + 2.0}] $notch_bottom [expr {$die_width - 1.0}] $notch_bottom south $plan(notch_pin_setback)
lay_pins_along [lrange $group_pins $lower_count end] $plan(pin_layer_ew) \
  $notch_west [expr {$notch_bottom + 2.0}] $notch_west [expr {$die_height - 1.0}] west $plan(notch_pin_setback)

foreach {edge begin end prefixes} $plan(pins) {
  set span [expr {$edge in {north south} ? $die_width : $die_height}]
  set side [dict get {north top south bottom east right west left} $edge]
  hold_pins_to_edge $side [expr {$begin * $span}] [expr {$end * $span}] $prefixes
}
place_pins -hor_layers $plan(pin_layer_ew) -ver_layers $plan(pin_layer_ns)

report_stage
save_stage
