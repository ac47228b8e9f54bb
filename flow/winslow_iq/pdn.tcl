# -----------------------------------------------------------------------------
# pdn.tcl  Power grid of the top, M1 to M9, fed from bumps
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/winslow_iq/setup.tcl

open_stage floorplan

# ---------------------------------------------------------------- supplies

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- bump sites

# Sites stand on a square array at the bump pitch, centred on the die, where
# a whole pad fits inside the L.
set block        [ord::get_db_block]
set die          [$block getDieArea]
set die_width    [microns [$die xMax]]
set die_height   [microns [$die yMax]]
set notch_west   [figure notch_west]
set notch_bottom [figure notch_bottom]
set pad_half     [expr {$plan(bump_pad) / 2}]

set columns [expr {int(($die_width - $plan(bump_pad)) / $plan(bump_pitch)) + 1}]
set rows    [expr {int(($die_height - $plan(bump_pad)) / $plan(bump_pitch)) + 1}]
set first_x [expr {round(500 * ($die_width - ($columns - 1) * $plan(bump_pitch))) / 1000.0}]
set first_y [expr {round(500 * ($die_height - ($rows - 1) * $plan(bump_pitch))) / 1000.0}]

set sites {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$first_x + $column * $plan(bump_pitch)}]
    set y [expr {$first_y + $row * $plan(bump_pitch)}]
    if {$x + $pad_half > $notch_west && $y + $pad_half > $notch_bottom} {
      continue
    }
    lappend sites [list [expr {($column + $row) % 2 ? "VSS" : "VDD"}] $x $y]
  }
}

# ---------------------------------------------------------------- core grid

# Rails and the M5 and M6 straps serve the top's own rows and SRAMs. M7
# straps cross the partitions and land on their M6 pins. M8 and M9 straps
# alternate between the rails at a pitch that puts every site midway between
# a VDD and a VSS strap in both directions, so a pad of either rail covers two
# of its own straps on each layer.
lassign $plan(grid_m5) m5_width m5_spacing m5_pitch
lassign $plan(grid_m6) m6_width m6_spacing m6_pitch
lassign $plan(grid_m7) m7_width m7_spacing m7_pitch
set strap_pitch   [expr {$plan(bump_pitch) / $plan(bump_straps)}]
set strap_spacing [expr {$strap_pitch / 2 - $plan(bump_strap)}]

# Offset of the first VDD strap from the core's edge, a quarter pitch before
# the first site
proc strap_offset {site edge pitch} {
  set offset [expr {fmod($site - $pitch / 4 - $edge, $pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  return [expr {round(1000 * $offset) / 1000.0}]
}
set core [$block getCoreArea]
set m8_offset [strap_offset $first_y [microns [$core yMin]] $strap_pitch]
set m9_offset [strap_offset $first_x [microns [$core xMin]] $strap_pitch]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $plan(bump_strap) -spacing $strap_spacing \
  -pitch $strap_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $plan(bump_strap) -spacing $strap_spacing \
  -pitch $strap_pitch -offset $m9_offset

# Cut pitches keep the stacked vias to the deck's spacing above M6.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------- macro grids

# The partitions' supply pins are their M6 straps, reached from the M7 straps
# that run over them.
define_pdn_grid -name partitions -macro -cells $plan(partition) -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name memories -macro -cells $plan(memory) -voltage_domains CORE -halo $plan(halo)
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# ---------------------------------------------------------------- feed points

# Centres of a net's straps on one layer that lie between two bounds and run
# across a given place
proc strap_centres {net layer low high across} {
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      set x0 [microns [$box xMin]]
      set y0 [microns [$box yMin]]
      set x1 [microns [$box xMax]]
      set y1 [microns [$box yMax]]
      if {$layer eq "M9"} {
        lassign [list [expr {($x0 + $x1) / 2}] $y0 $y1] centre start end
      } else {
        lassign [list [expr {($y0 + $y1) / 2}] $x0 $x1] centre start end
      }
      if {$centre > $low && $centre < $high && $start <= $across && $end >= $across} {
        lappend centres $centre
      }
    }
  }
  return [lsort -real -unique $centres]
}

# A pad feeds its rail at each crossing of that rail's M8 and M9 straps under
# it. The points go to a list for the own IR check and, as M9 feed points, to
# the sources of sign-off's power table.
set reach [expr {$pad_half - $plan(bump_strap) / 2}]
set feeds [dict create VDD {} VSS {}]
foreach site $sites {
  lassign $site net x y
  set points 0
  foreach strap_x [strap_centres $net M9 [expr {$x - $reach}] [expr {$x + $reach}] $y] {
    foreach strap_y [strap_centres $net M8 [expr {$y - $reach}] [expr {$y + $reach}] $x] {
      dict lappend feeds $net [list $strap_x $strap_y]
      incr points
    }
  }
  if {$points == 0} {
    error "the $net pad at $x $y covers no crossing of its straps"
  }
}

set bumps [open $::env(BUILD_DIR)/reports/bumps.txt w]
set sources [open $::env(BUILD_DIR)/reports/power_sources.toml w]
puts $sources "# Feed points of the bumps, written by flow/winslow_iq/pdn.tcl\n\[power\]"
foreach net {VDD VSS} {
  set points {}
  foreach point [dict get $feeds $net] {
    lassign $point x y
    puts $bumps [format "%s M9 %.3f %.3f" $net $x $y]
    lappend points [format {["M9", %.3f, %.3f]} $x $y]
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources
close $bumps

set counts [lmap net {VDD VSS} {llength [lsearch -all -index 0 $sites $net]}]
puts [format "bumps: %d VDD and %d VSS pads, %d and %d feed points" {*}$counts \
  [llength [dict get $feeds VDD]] [llength [dict get $feeds VSS]]]

save_stage
