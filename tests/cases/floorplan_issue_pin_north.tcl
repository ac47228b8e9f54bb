# -----------------------------------------------------------------------------
# floorplan_issue_pin_north.tcl  One issue pin moved to the north edge
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set box   [lindex [[lindex [[$block findBTerm iss_valid[0]] getBPins] 0] getBoxes] 0]
set x     [expr {([$box xMin] + [$box xMax]) / 2}]
place_pin -pin_name iss_valid[0] -layer M5 \
  -location [list [expr {$x / 1000.0}] [expr {[$die yMax] / 1000.0}]] -force_to_die_boundary
