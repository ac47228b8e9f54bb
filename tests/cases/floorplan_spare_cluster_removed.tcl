# -----------------------------------------------------------------------------
# floorplan_spare_cluster_removed.tcl  One spare cluster taken out
# -----------------------------------------------------------------------------

set case_fails spares/distance

# Each register's nearest and second nearest complete cluster tell how far
# it would be from one once its nearest is gone. The cluster whose loss
# leaves a register farthest away is removed with its tie net.
set clusters [spare_clusters]
set centres  [complete_centres $clusters]
set loss     [dict create]
set kept     0.0
foreach register [registers] {
  lassign [distances {*}[lrange $register 1 2] $centres] nearest second
  set index [lindex $nearest 1]
  set without [expr {$second eq "" ? Inf : [lindex $second 0]}]
  if {![dict exists $loss $index] || $without > [dict get $loss $index]} {
    dict set loss $index $without
  }
  set kept [expr {max($kept, [lindex $nearest 0])}]
}
set removed [lindex [lsort -real -decreasing -stride 2 -index 1 $loss] 0]
puts "case: spare cluster $removed removed, worst distance [format %.1f [expr {max($kept, [dict get $loss $removed])}]] um after"

# The flow marks spares and their tie nets dont_touch, which the database
# enforces on edits too.
set tie_net [[ord::get_db_block] findNet spare_${removed}_tie0]
if {$tie_net ne "NULL"} {
  $tie_net setDoNotTouch 0
}
dict for {role inst} [dict get $clusters $removed] {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
if {$tie_net ne "NULL"} {
  odb::dbNet_destroy $tie_net
}
