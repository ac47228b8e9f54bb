# -----------------------------------------------------------------------------
# spare_list.tcl  Spare cell list of a level's database
# -----------------------------------------------------------------------------

set level $::env(LEVEL)
source $::env(FLOW_DIR)/$level/setup.tcl
read_db $::env(DESIGN)

set block [ord::get_db_block]
set out   $::env(SPARES_OUT)
file delete $out

# ---------------------------------------------------------------- results

set passed 0
set failed 0
proc judge {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "pass  $name  $detail"
  } else {
    incr ::failed
    puts "FAIL  $name  $detail"
  }
}

# ---------------------------------------------------------------- cells

# Spare cells by cluster index and role, from names spare_<k>_<role>
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> index role]} {
    dict set clusters $index $role $inst
  }
}

set roles [dict create]
if {[info exists plan(spare_cells)]} {
  set roles [dict create {*}$plan(spare_cells)]
}
set incomplete {}
dict for {index cells} $clusters {
  dict for {role master} $roles {
    if {![dict exists $cells $role] || [[[dict get $cells $role] getMaster] getName] ne $master} {
      lappend incomplete spare_${index}_$role
    }
  }
}
judge spares/cells [expr {[dict size $roles] > 0 && [dict size $clusters] > 0 && [llength $incomplete] == 0}] \
  "[dict size $clusters] clusters of [dict size $roles] roles, [llength $incomplete] cells missing or of\
   another master [lrange $incomplete 0 2]"

# ---------------------------------------------------------------- tie nets

# The low tie cell is listed with the net it drives, every other cell with
# the nets on its inputs. The high tie cell has none.
set rows {}
set tie_faults {}
foreach index [lsort -integer [dict keys $clusters]] {
  set cells [dict get $clusters $index]
  set tie_net spare_${index}_tie0
  foreach role [lsort -command {apply {{a b} {
      expr {[lsearch [dict keys $::roles] $a] - [lsearch [dict keys $::roles] $b]}}}} [dict keys $cells]] {
    set inst [dict get $cells $role]
    set input_nets {}
    set output_nets {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set name [expr {$net eq "NULL" ? "open" : [$net getName]}]
      if {[$mterm getIoType] eq "INPUT"} {
        lappend input_nets $name
      } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend output_nets $name
      }
    }
    set input_nets [lsort -unique $input_nets]
    if {$role eq "tielo"} {
      set listed [join $output_nets ,]
      if {$output_nets ne [list $tie_net]} {
        lappend tie_faults "[$inst getName] drives [expr {$listed eq "" ? "no load" : $listed}]"
      }
    } else {
      set listed [expr {[llength $input_nets] > 0 ? [join $input_nets ,] : "-"}]
      if {[llength $input_nets] > 0 && $input_nets ne [list $tie_net]} {
        lappend tie_faults "[$inst getName] on $listed"
      }
      if {[llength $output_nets] > 0} {
        lappend tie_faults "[$inst getName] drives [join $output_nets ,]"
      }
    }

    set location [$inst getLocation]
    lappend rows [list [$inst getName] [[$inst getMaster] getName] \
      [format %.3f [microns [lindex $location 0]]] [format %.3f [microns [lindex $location 1]]] \
      [$inst getOrient] $listed $index]
  }
}
judge spares/ties [expr {[llength $rows] > 0 && [llength $tie_faults] == 0}] \
  "[llength $rows] cells, [llength $tie_faults] off their cluster's tie net or loaded [lrange $tie_faults 0 2]"

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}

# ---------------------------------------------------------------- write

set count [dict create]
set area  [dict create]
foreach row $rows {
  set master [[ord::get_db] findMaster [lindex $row 1]]
  dict incr count [lindex $row 1]
  if {![dict exists $area [lindex $row 1]]} {
    dict set area [lindex $row 1] 0.0
  }
  dict set area [lindex $row 1] [expr {[dict get $area [lindex $row 1]]
                                        + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set file [open $out.new w]
puts $file "# Spare cells of $level, written by flow/common/spare_list.tcl from $::env(DESIGN)"
puts $file "# Every input of a cell is tied to its cluster's low tie net, and every output but"
puts $file "# the low tie cell's is open. Locations are lower-left corners in um."
puts $file [format "# %-22s %-22s %9s %9s %-6s %-16s %s" instance master x y orient tie_net cluster]
foreach row $rows {
  puts $file [format "  %-22s %-22s %9s %9s %-6s %-16s %s" {*}$row]
}
puts $file ""
puts $file "# Summary by master"
puts $file [format "# %-22s %6s %10s" master cells area_um2]
set total_area 0.0
foreach master [lsort [dict keys $count]] {
  puts $file [format "  %-22s %6d %10.3f" $master [dict get $count $master] [dict get $area $master]]
  set total_area [expr {$total_area + [dict get $area $master]}]
}
puts $file [format "  %-22s %6d %10.3f" total [llength $rows] $total_area]
close $file
file rename -force $out.new $out
puts "wrote $out: [llength $rows] spare cells in [dict size $clusters] clusters, [format %.3f $total_area] um2"
