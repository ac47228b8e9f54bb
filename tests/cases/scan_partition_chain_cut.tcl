# -----------------------------------------------------------------------------
# scan_partition_chain_cut.tcl  One scan input of a partition segment left open
# -----------------------------------------------------------------------------

set case_fails chains/traced

# The scan input of one flop in the middle of the block is disconnected.
set flops [lmap inst [[ord::get_db_block] getInsts] {
  expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]
[[lindex $flops [expr {[llength $flops] / 2}]] findITerm SI] disconnect
