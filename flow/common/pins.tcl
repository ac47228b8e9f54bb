# -----------------------------------------------------------------------------
# pins.tcl  Finding ports by prefix and holding them to edges
# -----------------------------------------------------------------------------

# Names of the ports that begin with one of the prefixes. A prefix that ends
# in an underscore names a group of ports, any other one port or bus.
proc ports_with_prefix {prefixes} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    regsub {\[[0-9]+\]$} $name {} base
    foreach prefix $prefixes {
      if {[string match *_ $prefix] ? [string match $prefix* $name] : $base eq $prefix} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Holds the ports of the prefixes to a stretch of one edge, in microns.
proc hold_pins_to_edge {edge begin end prefixes} {
  set names [ports_with_prefix $prefixes]
  if {[llength $names] == 0} {
    error "no port begins with $prefixes"
  }
  set_io_pin_constraint -pin_names $names -region $edge:[format %.3f $begin]-[format %.3f $end]
  return [llength $names]
}

# Nearest track of the layer to a coordinate in microns, along x or y. The
# router reaches no pin that lies between tracks.
proc on_track {layer axis value} {
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [expr {$axis eq "x" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count step
  return [expr {double($origin + round(($value * $dbu - $origin) / $step) * $step) / $dbu}]
}

# Lays the named ports along an edge segment from (x0 y0) to (x1 y1), in the
# order given, each at the centre of its share. Each pin reaches into the die
# from the edge towards the side named by inward, so that inner edges of a
# polygon die take pins too, and may stop short of the edge by setback.
proc lay_pins_along {names layer x0 y0 x1 y1 inward {setback 0}} {
  set width  [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set length 0.2
  set size   [expr {$inward in {north south} ? [list $width $length] : [list $length $width]}]
  set depth  [expr {$length / 2 + $setback}]
  set shift  [dict get [list north [list 0 $depth] south [list 0 [expr {-$depth}]] \
                             east  [list $depth 0] west  [list [expr {-$depth}] 0]] $inward]
  set count  [llength $names]
  set i 0
  foreach name $names {
    set x [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $count + [lindex $shift 0]}]
    set y [expr {$y0 + ($i + 0.5) * ($y1 - $y0) / $count + [lindex $shift 1]}]
    if {$inward in {north south}} {
      set x [on_track $layer x $x]
    } else {
      set y [on_track $layer y $y]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
    incr i
  }
}
