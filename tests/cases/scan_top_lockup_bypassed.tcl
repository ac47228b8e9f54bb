# -----------------------------------------------------------------------------
# scan_top_lockup_bypassed.tcl  Chain enters a partition without its lockup
# -----------------------------------------------------------------------------

set case_fails lockups/crossings

# The first latch that drives a partition's scan input is taken out, and the
# flop before it drives the partition directly.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match DLL* [[$inst getMaster] getName]]} {
    continue
  }
  set data_net [[$inst findITerm D] getNet]
  set latch_net [[$inst findITerm Q] getNet]
  set loads [lmap iterm [$latch_net getITerms] {expr {[$iterm getInst] ne $inst ? $iterm : [continue]}}]
  if {[[[[lindex $loads 0] getInst] getMaster] getName] ne $plan(partition)} {
    continue
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $data_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $latch_net
  break
}
