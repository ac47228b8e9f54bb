# -----------------------------------------------------------------------------
# check_plan.tcl  Placed level held to the floorplan and scan targets
# -----------------------------------------------------------------------------

set level $::env(LEVEL)
source $::env(FLOW_DIR)/$level/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
read_db $::env(DESIGN)

# A test case edits the placed design to break one rule before the checks.
if {[info exists ::env(FAULT)]} {
  source $::env(FAULT)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- targets

# Figures of the block implementation specification, section Floorplan and
# power, and section Targets.
set target(utilization)   0.54
set target(channel)       12.0
set target(notch_width)   0.35
set target(notch_height)  0.45
set target(slvt_share)    0.35
set target(tolerance)     0.01

# Routing layers as the locked limits give them
set limits [open signoff/$level.limits.toml]
set limits_text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(\w+)"} $limits_text -> target(top_layer)
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits_text -> target(top_supply_layer)

# ---------------------------------------------------------------- results

set passed 0
set failed 0
proc judge {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "pass  $name  $detail"
  } else {
    incr ::failed
    puts "FAIL  $name  $detail"
  }
}

proc um {dbu} {
  return [expr {double($dbu) / $::dbu}]
}

# ---------------------------------------------------------------- layers

set tech [ord::get_db_tech]
judge layers/plan [expr {$plan(top_layer) eq $target(top_layer)}] \
  "plan $plan(top_layer), limit $target(top_layer)"
set top_routing [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
judge layers/routing [expr {$top_routing eq $target(top_layer)}] "highest routing layer $top_routing"

set top_level [[$tech findLayer $target(top_layer)] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
judge layers/pins [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins above $target(top_layer)"

set supply_layers {}
foreach net {VDD VSS} {
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_layers [[$box getTechLayer] getName]
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
judge layers/supply_pins [expr {$supply_layers eq [list $target(top_supply_layer)]}] \
  "supply pins on $supply_layers"

# ---------------------------------------------------------------- utilization

set core_area [figure core_area_um2]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] ne "CORE_WELLTAP"} {
      incr cells
      incr slvt [string match *_SL [$master getName]]
    }
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {[info exists plan(utilization)]} {
  set outline [figure outline_utilization]
  judge utilization/outline \
    [expr {abs($outline - $target(utilization)) <= $target(tolerance) && $plan(utilization) == $target(utilization)}] \
    [format "outline from %.1f%% of synthesized cells and SRAMs" [expr {100 * $outline}]]
}
judge utilization/placed [expr {$utilization < 0.85}] \
  [format "%.1f%% of the core placed, taps included" [expr {100 * $utilization}]]
judge cells/slvt [expr {$slvt <= $target(slvt_share) * $cells}] \
  [format "%d of %d cells SLVT (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / max($cells, 1)}]]

# ---------------------------------------------------------------- macros

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set unfixed {}
foreach inst $macros {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend unfixed [$inst getName]
  }
}
judge macros/fixed [expr {[llength $unfixed] == 0}] "[llength $macros] macros, unfixed: $unfixed"

# SRAMs stand in back-to-back pairs: pins west, then pins east.
set memories [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [lmap inst $macros {expr {[[$inst getMaster] getName] eq $plan(memory) ? $inst : [continue]}}]]
set orients [lmap inst $memories {$inst getOrient}]
set expected {}
foreach inst $memories {
  lappend expected {*}$plan(memory_orients)
}
set expected [lrange $expected 0 [expr {[llength $memories] - 1}]]
judge macros/orientation [expr {$orients eq $expected}] "SRAM orientations $orients"

# The halo of every macro holds no row and is covered by a placement
# blockage. Cells of a global placement may still overlap it until they are
# legalized, so cells are not judged here.
set halo [expr {round($plan(halo) * $dbu)}]
set rows_inside {}
set open_halos {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo + 1}]
  set y0 [expr {[$box yMin] - $halo + 1}]
  set x1 [expr {[$box xMax] + $halo - 1}]
  set y1 [expr {[$box yMax] + $halo - 1}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} {
      lappend rows_inside [$row getName]
    }
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    if {[$b xMin] <= max($x0, [[$block getDieArea] xMin]) && [$b yMin] <= max($y0, [[$block getDieArea] yMin])
        && [$b xMax] >= min($x1, [[$block getDieArea] xMax]) && [$b yMax] >= min($y1, [[$block getDieArea] yMax])} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend open_halos [$inst getName]
  }
}
judge macros/halo_rows [expr {[llength $rows_inside] == 0}] \
  "[llength $rows_inside] rows within $plan(halo) um of a macro [lrange $rows_inside 0 4]"
judge macros/halo_blockages [expr {[llength $open_halos] == 0}] \
  "[llength $open_halos] macros without a blockage over their halo [lrange $open_halos 0 4]"

# ---------------------------------------------------------------- pins

set die [$block getDieArea]
proc pin_edges {name} {
  set edges {}
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [[[ord::get_db_block] findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == [$die yMax]} { lappend edges north }
      if {[$box yMin] == [$die yMin]} { lappend edges south }
      if {[$box xMax] == [$die xMax]} { lappend edges east }
      if {[$box xMin] == [$die xMin]} { lappend edges west }
    }
  }
  return $edges
}

foreach {edge begin end prefixes} $plan(pins) {
  set span [expr {$edge in {north south} ? [$die dx] : [$die dy]}]
  set misplaced {}
  set names [ports_with_prefix $prefixes]
  foreach name $names {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    set along [expr {$edge in {north south} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    if {$edge ni [pin_edges $name] || $along < $begin * $span - 1 || $along > $end * $span + 1} {
      lappend misplaced $name
    }
  }
  judge pins/$edge/[join $prefixes ,] [expr {[llength $names] > 0 && [llength $misplaced] == 0}] \
    "[llength $names] pins, [llength $misplaced] off their stretch [lrange $misplaced 0 4]"
}

# ---------------------------------------------------------------- scan

set plain {}
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master]} {
    if {![info exists plan(scan_excluded)] || ![matches_any [$inst getName] $plan(scan_excluded)]} {
      lappend plain [$inst getName]
    }
  } elseif {[string match SDFH* $master]} {
    incr scan
  }
}
judge scan/flops [expr {[llength $plain] == 0 && $scan > 0}] \
  "$scan scan flops, [llength $plain] plain flops left [lrange $plain 0 4]"

# ---------------------------------------------------------------- level rules

if {[file exists $::env(FLOW_DIR)/$level/check.tcl]} {
  source $::env(FLOW_DIR)/$level/check.tcl
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
