# -----------------------------------------------------------------------------
# area_unknown_cell.tcl  Placed partition with a buffer of unknown name
# -----------------------------------------------------------------------------
# fails area/classes

set block [ord::get_db_block]
set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] extra_repeater_0]
$inst setLocation 10000 10000
$inst setPlacementStatus PLACED
