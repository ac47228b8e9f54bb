# -----------------------------------------------------------------------------
# spares.tcl  Spare cell clusters: placement, record and checks
# -----------------------------------------------------------------------------

# A cluster is one cell of each role, named spare_<cluster>_<role>. Its tie-low
# cell drives every input, the flop's clock included, so that each output is
# static and the flop is no clock sink. Outputs stay open.
set plan(spare_cells) {
  inv1  INVx1_ASAP7_75t_R
  inv2  INVx2_ASAP7_75t_R
  buf2  BUFx2_ASAP7_75t_R
  buf4  BUFx4_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  and2  AND2x2_ASAP7_75t_R
  or2   OR2x2_ASAP7_75t_R
  xor2  XOR2x1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R
  flop  SDFHx1_ASAP7_75t_R
  tielo TIELOx1_ASAP7_75t_R
  tiehi TIEHIx1_ASAP7_75t_R
}
set plan(spare_tie_role) tielo
set plan(spare_flop_role) flop

# ================================================================ connections

# A flop is a spare when its clock pin sits on a net that a tie cell drives
# or that nothing drives, whatever its name.
proc net_is_tied {net} {
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [string match TIE* [[[$iterm getInst] getMaster] getName]]
    }
  }
  return [expr {[llength [$net getBTerms]] == 0}]
}

proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK CLKN}} {
      return $iterm
    }
  }
  return NULL
}

proc is_spare_flop {inst} {
  if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} {
    return 0
  }
  set clock [clock_iterm $inst]
  return [expr {$clock ne "NULL" && [net_is_tied [$clock getNet]]}]
}

# ================================================================ legal sites

# Row segments as {y x_min x_max orient}, and the boxes that a cluster may not
# overlap: fixed cells, macros and hard blockages.
proc spare_rows {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$box yMax]]
  }
  return $rows
}

proc spare_obstacles {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc boxes_overlap {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
                [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

# Cells of a cluster go into two abutting rows, widest first into the
# shorter line, so that the cluster is about square in tracks.
proc spare_lines {} {
  set cells {}
  foreach {role master_name} $::plan(spare_cells) {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cell master $master_name not found"
    }
    lappend cells [list $role $master [$master getWidth]]
  }
  set lines {{} {}}
  set widths {0 0}
  foreach cell [lsort -integer -decreasing -index 2 $cells] {
    set line [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
    lset lines $line [concat [lindex $lines $line] [list $cell]]
    lset widths $line [expr {[lindex $widths $line] + [lindex $cell 2]}]
  }
  return [list $lines $widths]
}

# The legal place nearest to a point for a cluster's two lines: the lower
# line's row and its left edge. Places are tried in order of distance of the
# cluster's centre from the point.
proc spare_site {x y rows obstacles lines widths reach} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set site  [expr {round($::plan(site_width) * $dbu)}]
  set width [tcl::mathfunc::max {*}$widths]
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set reach [expr {round($reach * $dbu)}]

  # only obstacles within reach can meet a candidate
  set near {}
  set margin [expr {$reach + 2 * $width}]
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$x1 >= $px - $margin && $x0 <= $px + $margin && $y1 >= $py - $margin && $y0 <= $py + $margin} {
      lappend near $obstacle
    }
  }

  # rows by height, each height with its segments
  set by_y [dict create]
  foreach row $rows {
    dict lappend by_y [lindex $row 0] $row
  }
  set heights [lsort -integer [dict keys $by_y]]

  set candidates {}
  for {set i 0} {$i < [llength $heights] - 1} {incr i} {
    set low  [lindex $heights $i]
    set high [lindex $heights [expr {$i + 1}]]
    set row_height [expr {[lindex [lindex [dict get $by_y $low] 0] 4] - $low}]
    if {$high - $low != $row_height} {
      continue
    }
    set cy [expr {$high}]
    if {abs($cy - $py) > $reach} {
      continue
    }
    foreach segment [dict get $by_y $low] {
      lassign $segment _ x_min x_max
      set first [expr {max($x_min, $px - $reach - $width / 2)}]
      set first [expr {$x_min + (($first - $x_min + $site - 1) / $site) * $site}]
      set last  [expr {min($x_max - $width, $px + $reach - $width / 2)}]
      for {set left $first} {$left <= $last} {incr left [expr {4 * $site}]} {
        set cx [expr {$left + $width / 2}]
        set distance [expr {hypot($cx - $px, $cy - $py)}]
        lappend candidates [list $distance $left $low $high]
      }
    }
  }

  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance left low high
    set fits 1
    foreach line {0 1} row_y [list $low $high] {
      set box [list $left $row_y [expr {$left + [lindex $widths $line]}] [expr {$row_y + $high - $low}]]
      # the line must lie within one row segment
      set inside 0
      foreach row [dict get $by_y $row_y] {
        if {[lindex $row 1] <= [lindex $box 0] && [lindex $box 2] <= [lindex $row 2]} {
          set inside 1
          set orient($line) [lindex $row 3]
        }
      }
      if {!$inside} {
        set fits 0
        break
      }
      foreach obstacle $near {
        if {[boxes_overlap $box $obstacle]} {
          set fits 0
          break
        }
      }
      if {!$fits} {
        break
      }
    }
    if {$fits} {
      return [list $left $low $high $orient(0) $orient(1)]
    }
  }
  error [format "no legal place for a spare cluster within %.1f um of (%.2f, %.2f)" \
    [expr {double($reach) / $dbu}] $x $y]
}

# ================================================================ grid

# Centres of the grid cells of one region {x0 y0 x1 y1 columns rows}, in um
proc spare_grid_points {region} {
  lassign $region x0 y0 x1 y1 columns rows
  set pitch_x [expr {($x1 - $x0) / $columns}]
  set pitch_y [expr {($y1 - $y0) / $rows}]
  set points {}
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      lappend points [list [expr {$x0 + ($i + 0.5) * $pitch_x}] [expr {$y0 + ($j + 0.5) * $pitch_y}]]
    }
  }
  return $points
}

# ================================================================ insertion

proc insert_spare_cluster {index x y rows obstacles_name} {
  upvar $obstacles_name obstacles
  set block [ord::get_db_block]
  lassign [spare_lines] lines widths
  lassign [spare_site $x $y $rows $obstacles $lines $widths $::plan(spare_reach)] left low high orient_low orient_high

  set tie_net [odb::dbNet_create $block spare_${index}_tie0]
  set cells {}
  foreach line {0 1} row_y [list $low $high] orient [list $orient_low $orient_high] {
    set cursor $left
    foreach cell [lindex $lines $line] {
      lassign $cell role master width
      set inst [odb::dbInst_create $block $master spare_${index}_$role]
      $inst setOrient $orient
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus FIRM
      odb::dbStringProperty_create $inst spare_place "$cursor $row_y $orient [$master getName]"
      set cursor [expr {$cursor + $width}]
      dict set cells $role $inst
    }
    lappend obstacles [list $left $row_y $cursor [expr {$row_y + $high - $low}]]
  }

  # every signal input on the tie net, the tie cell's output driving it
  dict for {role inst} $cells {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$role eq $::plan(spare_tie_role) && [$iterm isOutputSignal]} {
        $iterm connect $tie_net
      } elseif {$role ni {tielo tiehi} && [$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      }
    }
  }
  $tie_net setDoNotTouch 1
  dict for {role inst} $cells {
    if {$role ne $::plan(spare_flop_role)} {
      $inst setDoNotTouch 1
    }
  }
  return [dict size $cells]
}

# Clusters at the grid points of every region. The count and every place are
# kept on the block, so that each later stage can see a spare lost or moved.
proc insert_spares {regions} {
  set rows [spare_rows]
  set obstacles [spare_obstacles]
  set index 0
  set cells 0
  foreach region $regions {
    foreach point [spare_grid_points $region] {
      incr cells [insert_spare_cluster $index {*}$point $rows obstacles]
      incr index
    }
  }
  global_connect
  odb::dbIntProperty_create [ord::get_db_block] spare_cells $cells
  odb::dbIntProperty_create [ord::get_db_block] spare_clusters $index
  puts "spares: $index clusters, $cells cells"
}

# ================================================================ checks

# Every spare recorded at insertion must stand where it was placed, of the
# same master and orientation. A stage that loses or moves one fails.
proc check_spares {} {
  set block [ord::get_db_block]
  set expected [odb::dbIntProperty_find $block spare_cells]
  if {$expected eq "NULL"} {
    return
  }
  set found 0
  set faults {}
  foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst spare_place]
    if {$property eq "NULL"} {
      continue
    }
    incr found
    lassign [$property getValue] x y orient master
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient || [[$inst getMaster] getName] ne $master} {
      lappend faults "[$inst getName] moved or changed"
    }
  }
  if {$found != [$expected getValue]} {
    lappend faults "$found spare cells of [$expected getValue]"
  }
  if {[llength $faults] > 0} {
    error "spares: [llength $faults] faults: [lrange $faults 0 4]"
  }
  puts "spares: $found cells in place"
}

# Spare cells and their area, and the largest distance from a register to
# the centre of the nearest complete cluster, for the stage report
proc spare_figures {} {
  set block [ord::get_db_block]
  set roles [dict keys $::plan(spare_cells)]
  set clusters [dict create]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_(.+)$} [$inst getName] _ index role] || $role ni $roles} {
      continue
    }
    set master [$inst getMaster]
    incr cells
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    set box [$inst getBBox]
    dict lappend clusters $index [list $role [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set centres {}
  dict for {index members} $clusters {
    if {[llength [lsort -unique [lmap member $members {lindex $member 0}]]] != [llength $roles]} {
      continue
    }
    set x0 [tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]]
    set y0 [tcl::mathfunc::min {*}[lmap member $members {lindex $member 2}]]
    set x1 [tcl::mathfunc::max {*}[lmap member $members {lindex $member 3}]]
    set y1 [tcl::mathfunc::max {*}[lmap member $members {lindex $member 4}]]
    lappend centres [list [microns [expr {($x0 + $x1) / 2}]] [microns [expr {($y0 + $y1) / 2}]]]
  }
  set worst 0.0
  if {[llength $centres] > 0} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential] || [is_spare_flop $inst]} {
        continue
      }
      set box [$inst getBBox]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set nearest 1e9
      foreach centre $centres {
        set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
      }
      if {$nearest > $worst} {
        set worst $nearest
        set ::spare_worst_register [format "%s at (%.1f, %.1f)" [$inst getName] $x $y]
      }
    }
  }
  return [list $cells $area [llength $centres] $worst]
}
