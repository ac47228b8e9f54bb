# -----------------------------------------------------------------------------
# spares_guard_moved.tcl  One spare flop one site east
# -----------------------------------------------------------------------------

set flop [[ord::get_db_block] findInst spare_0_flop]
lassign [$flop getLocation] x y
$flop setPlacementStatus PLACED
$flop setLocation [expr {$x + 54}] $y
