# -----------------------------------------------------------------------------
# stitch.tcl  Scan chains of the top through the partitions' segments
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/stitch.tcl

# The partition's chain view gives its segments' lengths and inversions.
set plan(partition_view) [file join [file dirname $::env(BUILD_DIR)] $plan(partition) scan_chains.txt]
set plan(scan_clock)     clk

set block   [ord::get_db_block]
set inputs  [port_bits $plan(scan_in_port)]
set outputs [port_bits $plan(scan_out_port)]
if {[llength $inputs] == 0 || [llength $inputs] != [llength $outputs]} {
  error "[llength $inputs] scan inputs against [llength $outputs] scan outputs"
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $plan(partition)} {
    lappend partitions $inst
  }
}
set partitions [lmap name [lsort -dictionary [lmap inst $partitions {$inst getName}]] {$block findInst $name}]
set segments [read_chain_view $plan(partition_view)]

# ---------------------------------------------------------------- lengths

# Chain k * S + j carries segment j of partition k, S segments a partition.
# Every chain gets its share of all flops; a chain through a partition takes
# the rest of its share from top flops, half before the segment and half
# after it, and the chains left over carry top flops alone.
set units       [scan_units [scan_flop_insts]]
set top_flops   [unit_flops $units]
set segment_sum [tcl::mathop::+ {*}[lmap segment $segments {lindex $segment 1}]]
set through     [expr {[llength $partitions] * [llength $segments]}]
if {$through > [llength $inputs]} {
  error "$through partition segments for [llength $inputs] chains"
}
set shares [balanced [expr {$top_flops + [llength $partitions] * $segment_sum}] [llength $inputs]]

set quota {}
for {set chain 0} {$chain < [llength $inputs]} {incr chain} {
  set share [lindex $shares $chain]
  if {$chain < $through} {
    set share [expr {$share - [lindex $segments [expr {$chain % [llength $segments]}] 1]}]
  }
  if {$share < 0} {
    error "segment longer than the share of chain $chain"
  }
  lappend quota $share
}
puts "scan: $top_flops top flops, [llength $partitions] x $segment_sum partition flops, shares $shares"

# ---------------------------------------------------------------- chain ends

# Each chain through a partition begins and ends on a top flop near its own
# scan ports, so that the ports' paths stay short and the long way across
# the block lies between two flops.
proc take_nearest {x y} {
  set nearest [units_sorted_by_distance $::units $x $y]
  set ::units [drop_last [lrange $nearest 1 end]]
  return [lrange [lindex $nearest 0] 0 end-1]
}

for {set chain 0} {$chain < $through} {incr chain} {
  set first($chain) [take_nearest {*}[bterm_centre [lindex $inputs $chain]]]
  set last($chain)  [take_nearest {*}[bterm_centre [lindex $outputs $chain]]]
  lset quota $chain [expr {[lindex $quota $chain] - [unit_flops [list $first($chain) $last($chain)]]}]
  if {[lindex $quota $chain] < 0} {
    error "no room for the ends of chain $chain"
  }
}

# ---------------------------------------------------------------- segments through the partitions

# The partition with the fewest top flops around it chooses first. Each takes
# the top flops nearest its scan pins, and its segments split them west to
# east in the order of their scan inputs.
lassign {0 0} sum_x sum_y
foreach unit $units {
  set sum_x [expr {$sum_x + [lindex $unit 0]}]
  set sum_y [expr {$sum_y + [lindex $unit 1]}]
}
set centre_x [expr {$sum_x / max([llength $units], 1)}]
set centre_y [expr {$sum_y / max([llength $units], 1)}]

set anchors {}
foreach inst $partitions {
  set points {}
  foreach segment $segments {
    foreach port [list $plan(scan_in_port) $plan(scan_out_port)] {
      lappend points [iterm_centre [$inst findITerm $port\[[lindex $segment 0]\]]]
    }
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  lappend anchors [list $inst $x $y [expr {hypot($x - $centre_x, $y - $centre_y)}]]
}

set chains {}
foreach anchor [lsort -real -decreasing -index 3 $anchors] {
  lassign $anchor inst x y
  set partition_index [lsearch $partitions $inst]
  set clock_net [[$inst findITerm $plan(scan_clock)] getNet]
  if {$clock_net eq "NULL"} {
    error "[$inst getName] has no clock net"
  }

  set wanted 0
  set members {}
  foreach segment $segments {
    set chain [expr {$partition_index * [llength $segments] + [lindex $segment 0]}]
    incr wanted [lindex $quota $chain]
    set pin_x [lindex [iterm_centre [$inst findITerm $plan(scan_in_port)\[[lindex $segment 0]\]]] 0]
    lappend members [list $chain $segment $pin_x]
  }
  set members [lsort -real -index 2 $members]

  set nearest [units_sorted_by_distance $units $x $y]
  set taken {}
  set count 0
  while {$count < $wanted && [llength $nearest] > 0} {
    set nearest [lassign $nearest unit]
    lappend taken [lrange $unit 0 end-1]
    incr count [expr {[llength $unit] - 3}]
  }
  set units [drop_last $nearest]

  set groups [cut_units [lsort -real -index 0 $taken] [lmap member $members {lindex $quota [lindex $member 0]}]]
  foreach member $members group $groups {
    lassign $member chain segment
    lassign $segment index length inverting
    set pin_in  [$inst findITerm $plan(scan_in_port)\[$index\]]
    set pin_out [$inst findITerm $plan(scan_out_port)\[$index\]]
    lassign [cut_units [lsort -real -index 0 $group] \
      [list [expr {([unit_flops $group] + 1) / 2}] [expr {[unit_flops $group] / 2}]]] before after

    set before [group_by_domain [lreverse [nearest_path $before {*}[iterm_centre $pin_in]]]]
    set after  [group_by_domain [nearest_path $after {*}[iterm_centre $pin_out]]]
    lockup_beside scan_lockup_entry_$chain $pin_in $clock_net
    lockup_beside scan_lockup_exit_$chain $pin_out $clock_net

    set elements {}
    foreach unit [concat [list $first($chain)] $before] {
      foreach name [lrange $unit 2 end] {
        lappend elements [list flop $name]
      }
    }
    lappend elements [list lockup scan_lockup_entry_$chain]
    lappend elements [list segment [$inst getName] $index $length $inverting]
    lappend elements [list lockup scan_lockup_exit_$chain]
    foreach unit [concat $after [list $last($chain)]] {
      foreach name [lrange $unit 2 end] {
        lappend elements [list flop $name]
      }
    }
    lappend chains [list $chain $elements]
  }
}

# ---------------------------------------------------------------- top chains

# The remaining flops form bands from north to south, one a chain, taken in
# the order of the chains' scan inputs along the west edge. Each chain runs
# east along the upper half of its band and back west along the lower half.
set rest {}
for {set chain $through} {$chain < [llength $inputs]} {incr chain} {
  lappend rest [list $chain [lindex [bterm_centre [lindex $inputs $chain]] 1]]
}
set rest  [lsort -real -decreasing -index 1 $rest]
set bands [cut_units [lsort -real -decreasing -index 1 $units] [lmap chain $rest {lindex $quota [lindex $chain 0]}]]
foreach chain $rest band $bands {
  lassign [cut_units [lsort -real -decreasing -index 1 $band] [balanced [unit_flops $band] 2]] upper lower
  set elements {}
  foreach unit [concat [group_by_domain [serpentine $upper x 1]] [group_by_domain [serpentine $lower x -1]]] {
    foreach name [lrange $unit 2 end] {
      lappend elements [list flop $name]
    }
  }
  lappend chains [list [lindex $chain 0] $elements]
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
