# -----------------------------------------------------------------------------
# chain_order_flops_swapped.tcl  Two neighbouring partition flops shift reversed
# -----------------------------------------------------------------------------

set case_fails order/view

# The second and third flops from the middle of chain 2 are taken in the
# opposite order: the scan input net of the first feeds the second, whose own
# output feeds the first, which then feeds the third.
set block [ord::get_db_block]
set segments {}
lassign [trace_chain [$block findBTerm scan_in\[2\]]] elements
set flops [lmap element $elements {expr {[lindex $element 0] eq "flop" ? [lindex $element 1] : [continue]}}]
set middle [expr {[llength $flops] / 2}]
lassign [lmap name [lrange $flops $middle [expr {$middle + 2}]] {$block findInst $name}] first second third

set into_first  [[$first findITerm SI] getNet]
set into_second [[$second findITerm SI] getNet]
set into_third  [[$third findITerm SI] getNet]
foreach {flop net} [list $second $into_first $first $into_third $third $into_second] {
  set pin [$flop findITerm SI]
  $pin disconnect
  $pin connect $net
}
