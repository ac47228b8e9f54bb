# -----------------------------------------------------------------------------
# targets_slvt_swap.tcl  Partition with every other cell swapped to SLVT
# -----------------------------------------------------------------------------
# fails targets/slvt

# Spare cells are dont_touch, which the database enforces on a swap too.
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    continue
  }
  set name [[$inst getMaster] getName]
  if {[incr index] % 2 == 0 && [regexp {^(.*_ASAP7_75t)_[RL]$} $name -> stem]} {
    set twin [[ord::get_db] findMaster ${stem}_SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
}
