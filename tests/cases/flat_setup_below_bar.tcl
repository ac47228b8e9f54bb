# -----------------------------------------------------------------------------
# flat_setup_below_bar.tcl  Worst setup path left 2.5 ps of slack
# -----------------------------------------------------------------------------
# fails flat/func/slow/setup

# The last wire of the worst path at the slow corner is lengthened until the
# design's worst slack lies between 0 and the 5 ps bar.
set path   [lindex [find_timing_paths -path_delay max -corner slow] 0]
set points [get_property $path points]
set driver [get_property [lindex $points end-1] pin]
set load   [get_property [lindex $points end] pin]
set wire   [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points end-1] arrival]}]
set extra  [expr {[get_property $path slack] - 2.5}]

for {set round 0} {$round < 6} {incr round} {
  set_assigned_delay -corner slow -max -net -from $driver -to $load [expr {($wire + $extra) / 1.05}]
  set slack [worst_slack -max -corner slow]
  if {$slack > 0.0 && $slack < 5.0} {
    break
  }
  set extra [expr {$extra + $slack - 2.5}]
}
puts [format "flat: case wire %s -> %s, worst setup slack now %.1f ps" \
  [get_full_name $driver] [get_full_name $load] $slack]
