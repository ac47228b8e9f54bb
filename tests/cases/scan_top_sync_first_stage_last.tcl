# -----------------------------------------------------------------------------
# scan_top_sync_first_stage_last.tcl  Chain ends on a synchronizer's first stage
# -----------------------------------------------------------------------------

set case_fails chains/synchronizers

set block [ord::get_db_block]
set first {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [matches_any [$inst getName] $plan(sync_first_stages)]} {
    set first $inst
    break
  }
}
set first_name [string map {\\ {}} [$first getName]]

# The chain that holds the first stage, as the chain view lists it
set view [open $::env(VIEW)]
while {[gets $view line] >= 0} {
  regexp {^chain (\d+) } $line -> chain
  if {$line eq "  flop $first_name"} {
    break
  }
}
close $view

# The chain's scan output is taken from the first stage, and the flops that
# followed it are closed into a loop of their own.
set first_net [[$first findITerm QN] getNet]
set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
foreach iterm [$port_net getITerms] {
  set buffer [$iterm getInst]
}
set buffer_input [$buffer findITerm A]
set last_net [$buffer_input getNet]
foreach iterm [$first_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    $iterm connect $last_net
  }
}
$buffer_input disconnect
$buffer_input connect $first_net
