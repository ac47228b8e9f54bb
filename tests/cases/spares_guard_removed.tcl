# -----------------------------------------------------------------------------
# spares_guard_removed.tcl  One spare gate deleted
# -----------------------------------------------------------------------------

set gate [[ord::get_db_block] findInst spare_1_xor2]
[[ord::get_db_block] findNet spare_1_tie0] setDoNotTouch 0
$gate setDoNotTouch 0
odb::dbInst_destroy $gate
