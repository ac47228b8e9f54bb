# -----------------------------------------------------------------------------
# area_flop_named_spare.tcl  Placed partition with a working flop named as a spare
# -----------------------------------------------------------------------------
# fails area/connections

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    $inst rename spare_99_flop
    break
  }
}
