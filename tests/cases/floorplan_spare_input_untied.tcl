# -----------------------------------------------------------------------------
# floorplan_spare_input_untied.tcl  One spare gate input on the scan enable
# -----------------------------------------------------------------------------

set case_fails spares/ties

# The flow marks the gate and its tie net dont_touch, which the database
# enforces on edits too.
set block [ord::get_db_block]
set gate  [$block findInst spare_0_nand2]
set input [$gate findITerm A]
$gate setDoNotTouch 0
[$input getNet] setDoNotTouch 0
$input disconnect
$input connect [[$block findBTerm scan_en] getNet]
