# -----------------------------------------------------------------------------
# floorplan.tcl  Outline, SRAMs, taps and pins of the cluster partition
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/wiq_cluster/setup.tcl

read_libraries slow
read_physical_views
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_sdc $::env(SDC_FILE)

# ---------------------------------------------------------------- outline

# The core holds the synthesized cells and SRAMs at the planned utilization,
# in rows of whole sites and an even number of rows, at the size fixed at
# RTL freeze.
lassign [cell_areas] cell_area memory_area
lassign $plan(core_size) core_width core_height

set margin     $plan(die_margin)
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $plan(site) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
keep_figure core_area_um2 [expr {$core_width * $core_height}]
keep_figure outline_utilization [expr {($cell_area + $memory_area) / ($core_width * $core_height)}]

puts [format "outline: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $memory_area $core_width $core_height $die_width $die_height]

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $plan(signal_layers) -clock $plan(clock_layers)

# ---------------------------------------------------------------- payload SRAMs

set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $plan(memory)} {
    lappend memories [$inst getName]
  }
}
set memories [lsort -dictionary $memories]
if {[llength $memories] != 2 * [llength $plan(memory_pairs)]} {
  error "expected [expr {2 * [llength $plan(memory_pairs)]}] $plan(memory) instances, found [llength $memories]"
}

# The SRAM's pins lie on M4 at a multiple of the track pitch from its origin.
# It stands at the lowest height at or above the core's edge that puts them
# on M4 tracks, since the router reaches no pin between tracks.
proc height_on_tracks {master layer floor} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  lassign [[[ord::get_db_block] findTrackGrid $tech_layer] getGridPatternY 0] origin count step
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $tech_layer} {
          set pin [expr {([$box yMin] + [$box yMax]) / 2}]
          set lowest [expr {round($floor * $dbu)}]
          set steps [expr {int(ceil(double($lowest + $pin - $origin) / $step))}]
          return [expr {double($origin + $steps * $step - $pin) / $dbu}]
        }
      }
    }
  }
  error "[$master getName] has no pin on $layer"
}

set memory_master [[ord::get_db] findMaster $plan(memory)]
set memory_width  [microns [$memory_master getWidth]]
set memory_y      [height_on_tracks $memory_master $plan(memory_pin_layer) $margin]
set pairs [lmap {first second} $memories {list $first $second}]
foreach share $plan(memory_pairs) names $pairs {
  set x [expr {$margin + round($share * $core_width / $plan(site_width)) * $plan(site_width)}]
  foreach name $names orient $plan(memory_orients) {
    place_macro -macro_name $name -location [list $x $memory_y] -orientation $orient -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
    set x [expr {$x + $memory_width}]
  }
}

# ---------------------------------------------------------------- taps and halos

block_macro_halos $plan(halo)
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x $plan(halo) -halo_width_y $plan(halo)

# ---------------------------------------------------------------- pins

# Group-bus and neighbour pins follow the data flow on the north edge, issue
# pins leave south, and nothing lands on the stretch of an SRAM.
foreach {edge begin end prefixes} $plan(pins) {
  set span [expr {$edge in {north south} ? $die_width : $die_height}]
  set side [dict get {north top south bottom east right west left} $edge]
  hold_pins_to_edge $side [expr {$begin * $span}] [expr {$end * $span}] $prefixes
}

lassign $plan(clock_pin) edge share name
place_pin -pin_name $name -layer $plan(pin_layer_ns) \
  -location [list [expr {$share * $die_width}] $die_height] -force_to_die_boundary

set excluded {}
foreach name $memories {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  lappend excluded -exclude bottom:[format %.3f [microns [$box xMin]]]-[format %.3f [microns [$box xMax]]]
}
place_pins -hor_layers $plan(pin_layer_ew) -ver_layers $plan(pin_layer_ns) \
  -min_distance 1 -min_distance_in_tracks {*}$excluded

report_stage
save_stage
