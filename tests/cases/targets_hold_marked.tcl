# -----------------------------------------------------------------------------
# targets_hold_marked.tcl  Partition with every fifth cell marked a hold buffer
# -----------------------------------------------------------------------------
# fails targets/hold_area

set index 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[incr index] % 5 == 0 && [odb::dbBoolProperty_find $inst hold_buffer] eq "NULL"} {
    odb::dbBoolProperty_create $inst hold_buffer 1
  }
}
