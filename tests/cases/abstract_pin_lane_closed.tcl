# -----------------------------------------------------------------------------
# abstract_pin_lane_closed.tcl  Top abstract with M5 closed along the notch
# -----------------------------------------------------------------------------
# fails abstract/pin_lanes

regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> box_width box_height
regexp {LAYER OVERLAP ;\s+POLYGON ([-0-9. ]+) ;} $text -> outline
foreach {x y} $outline {
  if {$y > 0 && $y < $box_height} {
    set lane_y $y
  }
}
set obs_start [string first "\n  OBS\n" $text]
set obs [regsub {(LAYER M5 ;\n)} [string range $text $obs_start end] \
          "\\1     RECT  0 [expr {$lane_y - 0.3}] $box_width $lane_y ;\n"]
set text "[string range $text 0 [expr {$obs_start - 1}]]$obs"
