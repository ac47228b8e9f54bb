# -----------------------------------------------------------------------------
# stitch.tcl  Scan segments of the cluster partition by placement
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/stitch.tcl

set inputs  [port_bits $plan(scan_in_port)]
set outputs [port_bits $plan(scan_out_port)]
if {[llength $inputs] == 0 || [llength $inputs] != [llength $outputs]} {
  error "[llength $inputs] scan inputs against [llength $outputs] scan outputs"
}
set units [scan_units [scan_flop_insts]]

# ---------------------------------------------------------------- strips

# One strip a segment, west to east, each of nearly equal flops. Segments take
# the strips in the order of their scan inputs along the edge.
set by_pin {}
foreach bterm $inputs {
  lappend by_pin [list [llength $by_pin] [lindex [bterm_centre $bterm] 0]]
}
set by_pin [lsort -real -index 1 $by_pin]
set strips [cut_units [lsort -real -index 0 $units] [balanced [unit_flops $units] [llength $inputs]]]

# Each segment runs away from the edge along one half of its strip and
# comes back along the other, so that both of its ends lie near the pins.
set chains {}
foreach pin $by_pin strip $strips {
  set index [lindex $pin 0]
  lassign [bterm_centre [lindex $inputs $index]] pin_x pin_y
  lassign [cut_units [lsort -real -index 0 $strip] [balanced [unit_flops $strip] 2]] west east
  set middle [lindex [lsort -real -index 0 $east] 0 0]
  lassign [expr {$pin_x <= $middle ? [list $west $east] : [list $east $west]}] out back
  set centre [expr {([lindex [lsort -real -index 1 $strip] 0 1] + [lindex [lsort -real -index 1 $strip] end 1]) / 2}]
  set away [expr {$pin_y > $centre ? -1 : 1}]
  set order [concat [serpentine $out y $away] [serpentine $back y [expr {-$away}]]]
  set elements {}
  foreach unit $order {
    foreach name [lrange $unit 2 end] {
      lappend elements [list flop $name]
    }
  }
  lappend chains [list $index $elements]
}
set chains [lsort -integer -index 0 $chains]

# ---------------------------------------------------------------- wiring

set released {}
foreach chain $chains {
  lassign $chain index elements
  lappend released {*}[stitch_chain $index $elements [lindex $inputs $index] [lindex $outputs $index]]
}
remove_dead_drivers $released
check_stitched $chains
global_connect
estimate_parasitics -placement

write_chain_view $::env(BUILD_DIR)/scan_chains.txt $chains
report_chains $chains
