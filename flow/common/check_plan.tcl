# -----------------------------------------------------------------------------
# check_plan.tcl  Placed level held to the floorplan and scan targets
# -----------------------------------------------------------------------------

set level $::env(LEVEL)
source $::env(FLOW_DIR)/$level/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
read_db $::env(DESIGN)

# ---------------------------------------------------------------- registers and spares

# A sequential cell is known by its clock input. It is a spare when a tie
# cell or a supply holds its clock, so that a spare flop connected to the
# clock counts as a register. Test cases use these procedures too.
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} {
      return $iterm
    }
  }
  return {}
}

proc tied_clock {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
    if {[$net getSigType] in {POWER GROUND}} {
      return 1
    }
    set driver {}
    foreach pin [$net getITerms] {
      if {[[$pin getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || [llength [$net getBTerms]] > 0} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      return 1
    }
    if {![matches_any $master {BUF* HB* INV* CKINV*}]} {
      return 0
    }
    set net NULL
    foreach pin [$driver getITerms] {
      if {[[$pin getMTerm] getIoType] eq "INPUT"} {
        set net [$pin getNet]
      }
    }
  }
  return 0
}

proc box_centre {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Registers as {name x y}, each at the centre of its cell
proc registers {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set clock [clock_input $inst]
    if {$clock ne "" && ![tied_clock $clock]} {
      lappend registers [list [$inst getName] {*}[box_centre [$inst getBBox]]]
    }
  }
  return $registers
}

# Spare cells by cluster index and role, from names spare_<k>_<role>
proc spare_clusters {} {
  set clusters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> index role]} {
      dict set clusters $index $role $inst
    }
  }
  return $clusters
}

# Centres of the clusters that hold every role of the plan in its master, by
# index, each the centre of the box around the cluster's cells
proc complete_centres {clusters} {
  set centres [dict create]
  dict for {index cells} $clusters {
    set box {}
    foreach {role master} $::plan(spare_cells) {
      if {![dict exists $cells $role] || [[[dict get $cells $role] getMaster] getName] ne $master
          || [[dict get $cells $role] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        set box {}
        break
      }
      set cell [[dict get $cells $role] getBBox]
      if {$box eq ""} {
        set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
      } else {
        set box [list [expr {min([lindex $box 0], [$cell xMin])}] [expr {min([lindex $box 1], [$cell yMin])}] \
                      [expr {max([lindex $box 2], [$cell xMax])}] [expr {max([lindex $box 3], [$cell yMax])}]]
      }
    }
    if {$box ne ""} {
      dict set centres $index [list [microns [expr {([lindex $box 0] + [lindex $box 2]) / 2}]] \
                                    [microns [expr {([lindex $box 1] + [lindex $box 3]) / 2}]]]
    }
  }
  return $centres
}

# Distance in um from a point to each centre, nearest first, as {distance index}
proc distances {x y centres} {
  set list {}
  dict for {index centre} $centres {
    lappend list [list [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}] $index]
  }
  return [lsort -real -index 0 $list]
}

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

# ---------------------------------------------------------------- spare cells

# Every register must lie within the plan's distance of a complete cluster,
# measured in a straight line between centres.
set spare_plan [expr {[info exists plan(spare_cells)] && [info exists plan(spare_distance)]
                      && [llength $plan(spare_cells)] > 0 && [llength $plan(spare_cells)] % 2 == 0}]
if {!$spare_plan} {
  judge spares/clusters 0 "the level's plan gives no spare_cells and spare_distance"
  judge spares/distance 0 "no spare plan to measure against"
} else {
  set clusters [spare_clusters]
  set centres [complete_centres $clusters]
  set incomplete [lmap index [lsort -integer [dict keys $clusters]] \
    {expr {[dict exists $centres $index] ? [continue] : "spare_$index"}}]
  judge spares/clusters [expr {[dict size $clusters] > 0 && [llength $incomplete] == 0}] \
    "[dict size $clusters] clusters of [expr {[llength $plan(spare_cells)] / 2}] cells,\
     [llength $incomplete] incomplete [lrange $incomplete 0 4]"

  # Each gate and the flop take every input from the cluster's low tie net,
  # and every output but the low tie cell's is open.
  set tie_faults {}
  dict for {index cells} $clusters {
    set tie_net "spare_${index}_tie0"
    dict for {role inst} $cells {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set net [$iterm getNet]
        set pin [$inst getName]/[$mterm getName]
        if {$role eq "tielo"} {
          if {$net eq "NULL" || [$net getName] ne $tie_net} {
            lappend tie_faults "$pin drives [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
          }
        } elseif {[$mterm getIoType] eq "INPUT"} {
          if {$net eq "NULL" || [$net getName] ne $tie_net} {
            lappend tie_faults "$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
          }
        } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend tie_faults "$pin drives [$net getName]"
        }
      }
    }
  }
  judge spares/ties [expr {[dict size $clusters] > 0 && [llength $tie_faults] == 0}] \
    "[llength $tie_faults] pins off their cluster's tie net or loaded [lrange $tie_faults 0 2]"

  set worst {-1.0 {} {}}
  set registers [registers]
  if {[dict size $centres] > 0} {
    foreach register $registers {
      lassign $register name x y
      set nearest [lindex [distances $x $y $centres] 0]
      if {[lindex $nearest 0] > [lindex $worst 0]} {
        set worst [list [lindex $nearest 0] $name [lindex $nearest 1]]
      }
    }
  }
  lassign $worst distance register cluster
  if {[dict size $centres] == 0} {
    judge spares/distance 0 "no complete cluster for [llength $registers] registers"
  } else {
    judge spares/distance [expr {[llength $registers] > 0 && $distance <= $plan(spare_distance)}] \
      [format "%.1f um from %s to cluster %s, limit %.1f um, %d registers, %d complete clusters" \
        $distance [string map {\\ {}} $register] $cluster $plan(spare_distance) [llength $registers] \
        [dict size $centres]]
  }
}

# ---------------------------------------------------------------- level rules

if {[file exists $::env(FLOW_DIR)/$level/check.tcl]} {
  source $::env(FLOW_DIR)/$level/check.tcl
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
