# -----------------------------------------------------------------------------
# abstract.tcl  LEF abstract and timing model of the top
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/winslow_iq/setup.tcl

# ---------------------------------------------------------------- L outline

# The abstract's obstructions cover the whole bounding box. They are redrawn
# as the L, with the outline as an OVERLAP polygon, and each notch pin gets a
# free lane from its inner end to the notch edge, one spacing wider than the
# pin on each side, so that the decode block can be placed in the notch and
# reach the pins.
proc lef_outline {path} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set points [[$block getDieAreaPolygon] getPoints]
  set die    [$block getDieArea]
  set width  [$die xMax]
  set height [$die yMax]
  set notch_west   $width
  set notch_bottom $height
  foreach point $points {
    lassign $point x y
    if {$x > 0 && $x < $width}  { set notch_west   $x }
    if {$y > 0 && $y < $height} { set notch_bottom $y }
  }
  if {[llength $points] != 6 || $notch_west == $width || $notch_bottom == $height} {
    error "die outline is not an L: [llength $points] corners"
  }

  # lanes of the notch pins, by layer
  set lanes [dict create]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer   [[$box getTechLayer] getName]
        set spacing [[$box getTechLayer] getSpacing]
        if {[$box xMin] >= $notch_west && [$box yMax] <= $notch_bottom && $notch_bottom - [$box yMax] < $dbu} {
          dict lappend lanes $layer [list y [expr {[$box xMin] - $spacing}] [$box yMin] \
                                            [expr {[$box xMax] + $spacing}] $notch_bottom]
        } elseif {[$box yMin] >= $notch_bottom && [$box xMax] <= $notch_west && $notch_west - [$box xMax] < $dbu} {
          dict lappend lanes $layer [list x [$box xMin] [expr {[$box yMin] - $spacing}] \
                                            $notch_west [expr {[$box yMax] + $spacing}]]
        }
      }
    }
  }

  set file [open $path]
  set text [read $file]
  close $file
  set begin [string first "  OBS\n" $text]
  set end   [string first "  END\nEND $::env(LEVEL)" $text]
  if {$begin < 0 || $end < 0} {
    error "no obstruction section in $path"
  }
  set layers [regexp -all -inline {LAYER (\S+) ;} [string range $text $begin $end]]

  set obs "  OBS\n    LAYER OVERLAP ;\n     POLYGON "
  foreach point $points {
    lassign $point x y
    append obs "[lef_microns $x $dbu] [lef_microns $y $dbu] "
  }
  append obs ";\n"
  set south [list 0 0 $width $notch_bottom]
  set north [list 0 $notch_bottom $notch_west $height]
  foreach {match layer} $layers {
    append obs "    LAYER $layer ;\n"
    set rects [list $south $north]
    if {[dict exists $lanes $layer]} {
      set rects [lef_carve $rects [dict get $lanes $layer]]
    }
    foreach rect $rects {
      append obs "     RECT "
      foreach value $rect {
        append obs " [lef_microns $value $dbu]"
      }
      append obs " ;\n"
    }
  }
  set file [open $path w]
  puts -nonewline $file "[string range $text 0 [expr {$begin - 1}]]$obs[string range $text $end end]"
  close $file
  puts "lef outline: L with notch from x [lef_microns $notch_west $dbu], y [lef_microns $notch_bottom $dbu];\
        [llength [concat {*}[dict values $lanes]]] pin lanes"
}

proc lef_microns {value dbu} {
  return [regsub {\.?0+$} [format %.4f [expr {double($value) / $dbu}]] {}]
}

# The rectangles less the lanes. A lane cuts a strip off the edge of the
# rectangle that it touches, and the strip falls into the pieces between lanes.
proc lef_carve {rects lanes} {
  set result {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    set cuts_x {}
    set cuts_y {}
    foreach lane $lanes {
      lassign $lane axis lx0 ly0 lx1 ly1
      if {$axis eq "y" && $ly1 == $y1 && $lx0 < $x1 && $lx1 > $x0} {
        lappend cuts_y [list $lx0 $ly0 $lx1]
      } elseif {$axis eq "x" && $lx1 == $x1 && $ly0 < $y1 && $ly1 > $y0} {
        lappend cuts_x [list $ly0 $lx0 $ly1]
      }
    }
    if {[llength $cuts_y] > 0} {
      set depth [tcl::mathfunc::min {*}[lmap cut $cuts_y {lindex $cut 1}]]
      lappend result [list $x0 $y0 $x1 $depth]
      set position $x0
      foreach cut [lsort -integer -index 0 $cuts_y] {
        lassign $cut from bottom to
        if {$from > $position} { lappend result [list $position $depth $from $y1] }
        if {$bottom > $depth}  { lappend result [list $from $depth $to $bottom] }
        set position $to
      }
      if {$position < $x1} { lappend result [list $position $depth $x1 $y1] }
    } elseif {[llength $cuts_x] > 0} {
      set depth [tcl::mathfunc::min {*}[lmap cut $cuts_x {lindex $cut 1}]]
      lappend result [list $x0 $y0 $depth $y1]
      set position $y0
      foreach cut [lsort -integer -index 0 $cuts_x] {
        lassign $cut from left to
        if {$from > $position} { lappend result [list $depth $position $x1 $from] }
        if {$left > $depth}    { lappend result [list $depth $from $left $to] }
        set position $to
      }
      if {$position < $y1} { lappend result [list $depth $position $x1 $y1] }
    } else {
      lappend result $rect
    }
  }
  return $result
}

# One corner a session: with several loaded, every view would get the slow
# clock-to-output.
set corner $::env(CORNER)
open_stage final $corner
set ::clock_tree_built 1
read_constraints_without_drivers $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(PARASITICS)

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(LEVEL)_$corner $::env(VIEW_DIR)/$::env(LEVEL)_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(LEVEL).lef
  lef_outline $::env(VIEW_DIR)/$::env(LEVEL).lef
}
