# -----------------------------------------------------------------------------
# edit.tcl  Procedures of the ECO stages on the routed top
# -----------------------------------------------------------------------------

# ---------------------------------------------------------------- snapshots

# Master, place and signal nets of every cell, to find what an edit touched
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $cells
}

proc net_snapshot {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] 1
    }
  }
  return $nets
}

# Signal nets of the cells that were added, removed, moved or resized
proc touched_nets {start} {
  set block [ord::get_db_block]
  set after [cell_snapshot]
  set touched {}
  dict for {name cell} $after {
    if {![dict exists $start $name] || [dict get $start $name] ne $cell} {
      lappend touched {*}[lindex $cell 3]
    }
  }
  dict for {name cell} $start {
    if {![dict exists $after $name]} {
      lappend touched {*}[lindex $cell 3]
    }
  }
  set nets {}
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $name
    }
  }
  return $nets
}

# ---------------------------------------------------------------- placement

# Point of a cell's pin or of a port, in database units
proc terminal_point {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Registers that a new cell feeds, through new cells only
proc registers_fed {inst new memo_name} {
  upvar $memo_name memo
  set name [$inst getName]
  if {[dict exists $memo $name]} {
    return [dict get $memo $name]
  }
  dict set memo $name {}
  set fed {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set load_inst [$load getInst]
      if {![$load isInputSignal] || $load_inst eq $inst} {
        continue
      }
      if {[dict exists $new [$load_inst getName]]} {
        lappend fed {*}[registers_fed $load_inst $new memo]
      } elseif {[[$load_inst getMaster] isSequential]} {
        lappend fed [$load_inst getName]
      }
    }
  }
  set fed [lsort -unique $fed]
  dict set memo $name $fed
  return $fed
}

# Every new cell feeds one changed register, since the edit gives each its
# own copy of the gates, and goes beside it. Legalizing then spreads them
# into free sites nearby.
proc place_near_neighbours {cells} {
  set block [ord::get_db_block]
  set new [dict create]
  foreach inst $cells {
    dict set new [$inst getName] 1
  }
  set memo [dict create]
  foreach inst $cells {
    set fed [registers_fed $inst $new memo]
    if {[llength $fed] != 1} {
      error "eco: [$inst getName] feeds [llength $fed] registers"
    }
    $inst setLocation {*}[[$block findInst [lindex $fed 0]] getLocation]
    $inst setPlacementStatus PLACED
  }
}

# Fillers within a window around each cell go, so that legalizing finds free
# sites next to the cell's place. Returns the names of the fillers removed.
proc free_sites_around {cells window rows} {
  set block  [ord::get_db_block]
  set dx     [expr {round($window * [$block getDbUnitsPerMicron])}]
  set dy     [expr {round($rows * $::plan(row_height) * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst $cells {
    lassign [$inst getLocation] x y
    lappend boxes [list [expr {$x - $dx}] [expr {$y - $dy}] [expr {$x + $dx}] [expr {$y + $dy}]]
  }
  set removed {}
  foreach inst [$block getInsts] {
    if {![string match FILLER_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach window_box $boxes {
      lassign $window_box x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        break
      }
    }
  }
  return $removed
}

# Legalizing moves only the given cells.
proc legalize_new {cells} {
  set moving [dict create]
  foreach inst $cells {
    dict set moving [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Every cell but the given ones is held in its place and size, and every net
# but theirs, so that repair only adds cells on the nets of the edit. Fill
# stays free of dont_touch, to be removed where new cells need room. Returns
# what was held, to be freed again.
proc hold_all_but {cells} {
  set names [dict create]
  set free_nets [dict create]
  foreach inst $cells {
    dict set names [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set free_nets [[$iterm getNet] getName] 1
      }
    }
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $names [$inst getName]]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held [list [$inst getName] place]
    }
    if {![string match FILLER_* [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held [list [$inst getName] touch]
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $free_nets [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held [list [$net getName] net]
    }
  }
  return $held
}

proc free_held {held} {
  set block [ord::get_db_block]
  foreach entry $held {
    lassign $entry name kind
    set object [expr {$kind eq "net" ? [$block findNet $name] : [$block findInst $name]}]
    if {$object eq "NULL"} {
      continue
    }
    if {$kind eq "place"} {
      $object setPlacementStatus PLACED
    } else {
      $object setDoNotTouch 0
    }
  }
}

# Cells that are in the database and not in the snapshot
proc cells_since {snapshot} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $snapshot [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# The given nets lose their wires, and the incremental session that
# global_route -start_incremental opened routes them again.
proc route_again {nets report} {
  set block [ord::get_db_block]
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $nets] nets to route"
  global_route -end_incremental
  detailed_route -output_drc $report -verbose 1
}

# ---------------------------------------------------------------- report

# What the edit changed against the start, for the run record and the
# sign-off configuration's exceptions
proc write_edit_report {start start_nets freed rerouted path} {
  set after [cell_snapshot]
  set added {}
  set removed {}
  set moved {}
  set resized {}
  dict for {name cell} $after {
    if {![dict exists $start $name]} {
      lappend added "$name [lindex $cell 0]"
    } else {
      lassign [dict get $start $name] master location orient
      if {$master ne [lindex $cell 0]} {
        lappend resized "$name $master [lindex $cell 0]"
      }
      if {$location ne [lindex $cell 1] || $orient ne [lindex $cell 2]} {
        lappend moved $name
      }
    }
  }
  dict for {name cell} $start {
    if {![dict exists $after $name]} {
      lappend removed "$name [lindex $cell 0]"
    }
  }
  set rows {}
  foreach name $freed {
    if {[regexp {^FILLER_(\d+)_} $name -> row]} {
      lappend rows $row
    }
  }
  set report [open $path w]
  puts $report [format "%-20s %d" cells_added [llength $added]]
  puts $report [format "%-20s %d" cells_removed [llength $removed]]
  puts $report [format "%-20s %d" cells_resized [llength $resized]]
  puts $report [format "%-20s %d" cells_moved [llength $moved]]
  puts $report [format "%-20s %d" fillers_removed [llength $freed]]
  puts $report [format "%-20s %d" nets_routed [llength $rerouted]]
  puts $report [format "%-20s %s" filler_rows [lsort -integer -unique $rows]]
  foreach {kind names} [list added $added removed $removed resized $resized moved $moved] {
    foreach name $names {
      puts $report "$kind $name"
    }
  }
  foreach name $rerouted {
    puts $report "routed $name"
  }
  close $report
}

# Start cells that no longer stand where they stood
proc count_moved {start label} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [lindex [dict get $start $name] 1] ne [$inst getLocation]} {
      incr moved
    }
  }
  puts "eco: $moved start cells moved after $label"
  return $moved
}
