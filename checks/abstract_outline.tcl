# -----------------------------------------------------------------------------
# abstract_outline.tcl  L outline of the top's LEF abstract
# -----------------------------------------------------------------------------

source $::env(CHECK_DIR)/common.tcl

# The LEF is read back as a macro, and its text for the OVERLAP polygon,
# which a technology without that layer drops on reading.
proc polygon_area {coordinates} {
  set area 0.0
  set count [expr {[llength $coordinates] / 2}]
  for {set i 0} {$i < $count} {incr i} {
    set j [expr {($i + 1) % $count}]
    set area [expr {$area + [lindex $coordinates [expr {2 * $i}]] * [lindex $coordinates [expr {2 * $j + 1}]] \
                          - [lindex $coordinates [expr {2 * $j}]] * [lindex $coordinates [expr {2 * $i + 1}]]}]
  }
  return [expr {abs($area) / 2}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

run_check abstract {
  set lef $::env(ABSTRACT_LEF)
  set file [open $lef]
  set text [read $file]
  close $file
  if {[info exists ::env(FAULT)]} {
    source $::env(FAULT)
  }
  set copy [file join $::env(OUT_DIR) [file tail $lef]]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file

  # outline
  if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
    error "no SIZE in $lef"
  }
  if {![regexp {LAYER OVERLAP ;\s+POLYGON ([-0-9. ]+) ;} $text -> polygon]} {
    set polygon {}
  }
  set corners [expr {[llength $polygon] / 2}]
  set xs {}
  set ys {}
  foreach {x y} $polygon { lappend xs $x; lappend ys $y }
  set notch_west 0
  set notch_bottom 0
  foreach x $xs { if {$x > 0 && $x < $width} { set notch_west $x } }
  foreach y $ys { if {$y > 0 && $y < $height} { set notch_bottom $y } }
  set is_l [expr {$corners == 6 && $notch_west > 0 && $notch_bottom > 0 \
                  && [tcl::mathfunc::max {*}$xs] == $width && [tcl::mathfunc::max {*}$ys] == $height}]
  judge abstract/overlap $is_l "OVERLAP polygon of $corners corners in a box of $width x $height um"
  if {!$is_l} {
    error "no L outline to judge the rest against"
  }
  set notch [list $notch_west $notch_bottom $width $height]
  set area  [expr {$width * $height - ($width - $notch_west) * ($height - $notch_bottom)}]
  judge abstract/area [expr {abs([polygon_area $polygon] - $area) < 0.01}] \
    [format "L of %.0f um2, notch from x %.3f, y %.3f" [polygon_area $polygon] $notch_west $notch_bottom]

  # macro as read
  read_lef $::env(TECH_LEF)
  read_lef $copy
  set master [[ord::get_db] findMaster $::env(LEVEL)]
  if {$master eq "NULL"} {
    error "$::env(LEVEL) not found in $copy"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set obstructions [dict create]
  set in_notch 0
  foreach box [$master getObstructions] {
    set rect [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    dict lappend obstructions [[$box getTechLayer] getName] $rect
    if {[overlaps $rect $notch]} {
      incr in_notch
    }
  }
  judge abstract/notch_obstructions [expr {[dict size $obstructions] > 0 && $in_notch == 0}] \
    "$in_notch obstructions in the notch, on [dict size $obstructions] layers"

  # Covered area on each layer is the L less the pin lanes, so the rest of
  # the L stays obstructed.
  set short {}
  dict for {layer rects} $obstructions {
    set covered 0.0
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      set covered [expr {$covered + ($x1 - $x0) * ($y1 - $y0)}]
    }
    if {$covered < 0.99 * $area || $covered > $area + 0.01} {
      lappend short [format "%s %.0f" $layer $covered]
    }
  }
  judge abstract/coverage [expr {[llength $short] == 0}] \
    "[expr {[dict size $obstructions] - [llength $short]}] layers cover the L within 1% [lrange $short 0 3]"

  # pins inside the L, and a free lane from each notch pin to its edge
  set pins 0
  set outside {}
  set blocked {}
  set notch_pins 0
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        incr pins
        set layer [[$box getTechLayer] getName]
        lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}] \
          x0 y0 x1 y1
        if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height || [overlaps [list $x0 $y0 $x1 $y1] $notch]} {
          lappend outside [$mterm getName]
          continue
        }
        set lane {}
        if {$x0 >= $notch_west && $notch_bottom - $y1 < 1.0} {
          set lane [list $x0 $y1 $x1 $notch_bottom]
        } elseif {$y0 >= $notch_bottom && $notch_west - $x1 < 1.0} {
          set lane [list $x1 $y0 $notch_west $y1]
        }
        if {$lane eq ""} {
          continue
        }
        incr notch_pins
        set pin_rect [list $x0 $y0 $x1 $y1]
        set layer_rects [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
        foreach rect $layer_rects {
          if {[overlaps $rect $lane] || [overlaps $rect $pin_rect]} {
            lappend blocked [$mterm getName]
            break
          }
        }
      }
    }
  }
  judge abstract/pins_inside [expr {$pins > 0 && [llength $outside] == 0}] \
    "$pins pin shapes, [llength $outside] outside the L [lrange $outside 0 3]"
  judge abstract/pin_lanes [expr {$notch_pins > 0 && [llength $blocked] == 0}] \
    "$notch_pins pins along the notch, [llength $blocked] without a free lane to it [lrange $blocked 0 3]"
}
