# -----------------------------------------------------------------------------
# abstract_box_obstruction.tcl  Top abstract with M4 blocked over the whole box
# -----------------------------------------------------------------------------
# fails abstract/notch_obstructions

regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> box_width box_height
set obs_start [string first "\n  OBS\n" $text]
set obs [regsub {(LAYER M4 ;\n)(\s+RECT [^\n]*\n)+} [string range $text $obs_start end] \
          "\\1     RECT  0 0 $box_width $box_height ;\n"]
set text "[string range $text 0 [expr {$obs_start - 1}]]$obs"
