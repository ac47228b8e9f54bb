# -----------------------------------------------------------------------------
# scan_top_spare_clocked.tcl  One spare flop of the top clocked from clk
# -----------------------------------------------------------------------------

set case_fails chains/flops

# The first spare flop's clock is moved from its tie net to the clock port's
# net, as a metal-only change would connect it, and no chain is changed. The
# tie net is dont_touch, which the database enforces on edits too.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set spare {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_flop$} [$inst getName]]} {
    set spare $inst
    break
  }
}
set clock_pin [$spare findITerm CLK]
[$clock_pin getNet] setDoNotTouch 0
$clock_pin disconnect
$clock_pin connect $clock_net
