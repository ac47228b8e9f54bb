# -----------------------------------------------------------------------------
# check.tcl  Outline, partition row and notch pins of the top
# -----------------------------------------------------------------------------

# ---------------------------------------------------------------- outline

set die          [$block getDieArea]
set notch_west   [figure notch_west]
set notch_bottom [figure notch_bottom]
set notch_width  [expr {1.0 - $notch_west / [um [$die dx]]}]
set notch_height [expr {1.0 - $notch_bottom / [um [$die dy]]}]
judge outline/notch \
  [expr {abs($notch_width - $target(notch_width)) < 0.02 && abs($notch_height - $target(notch_height)) < 0.02}] \
  [format "notch %.1f%% of the width, %.1f%% of the height" [expr {100 * $notch_width}] [expr {100 * $notch_height}]]

set corners [llength [[$block getDieAreaPolygon] getPoints]]
judge outline/polygon [expr {$corners == 6}] "die outline of $corners corners"

# ---------------------------------------------------------------- partitions

# Four partitions in ring order west to east, one orientation, one row, and
# channels no wider than the target
set partitions [lsort -dictionary [lmap inst $macros \
  {expr {[[$inst getMaster] getName] eq $plan(partition) ? [$inst getName] : [continue]}}]]
set lefts   [lmap name $partitions {[[$block findInst $name] getBBox] xMin}]
set bottoms [lsort -unique [lmap name $partitions {[[$block findInst $name] getBBox] yMin}]]
set orients [lsort -unique [lmap name $partitions {[$block findInst $name] getOrient}]]
judge partitions/count [expr {[llength $partitions] == $plan(partitions)}] "[llength $partitions] partitions"
judge partitions/order [expr {$lefts eq [lsort -integer $lefts] && [llength $bottoms] == 1}] \
  "west edges [lmap x $lefts {um $x}] um, [llength $bottoms] row"
judge partitions/orientation [expr {$orients eq {R0}}] "orientations $orients"

set widest 0.0
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  set gap [um [expr {[[[$block findInst $east] getBBox] xMin] - [[[$block findInst $west] getBBox] xMax]}]]
  set widest [expr {max($widest, $gap)}]
}
judge partitions/channels [expr {$widest <= $target(channel)}] "widest channel $widest um"

set partition_top [um [[[$block findInst [lindex $partitions 0]] getBBox] yMax]]
judge partitions/corridor [expr {$notch_bottom - $partition_top >= $plan(corridor) - 0.5}] \
  [format "corridor %.1f um under the notch" [expr {$notch_bottom - $partition_top}]]

# ---------------------------------------------------------------- notch pins

# The group's pins along the notch's inner edges, the clock at its inner corner
set misplaced {}
set names [ports_with_prefix $plan(notch_pins)]
foreach name $names {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  set on_lower [expr {abs([um [$box yMax]] + $plan(notch_pin_setback) - $notch_bottom) < 0.001 \
                      && [um [$box xMin]] >= $notch_west}]
  set on_west  [expr {abs([um [$box xMax]] + $plan(notch_pin_setback) - $notch_west) < 0.001 \
                      && [um [$box yMin]] >= $notch_bottom}]
  if {!$on_lower && !$on_west} {
    lappend misplaced $name
  }
}
judge pins/notch [expr {[llength $names] > 0 && [llength $misplaced] == 0}] \
  "[llength $names] pins, [llength $misplaced] off the notch edges [lrange $misplaced 0 4]"

set box [lindex [[lindex [[$block findBTerm $plan(clock_pin)] getBPins] 0] getBoxes] 0]
set distance [expr {abs([um [$box xMin]] - $notch_west) + abs([um [$box yMax]] - $notch_bottom)}]
judge pins/clock [expr {$distance < 3.0}] [format "%s %.2f um from the notch corner" $plan(clock_pin) $distance]
