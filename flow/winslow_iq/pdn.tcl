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

# ---------------------------------------------------------------- core grid

# Rails and the M5 and M6 straps serve the top's own rows. M7 straps cross the
# partitions and land on their M6 pins. M8 and M9 run each rail at the bump
# pitch, so that every bump sits on a crossing of its two straps.
set half_pitch [expr {$plan(bump_pitch) / 2}]
set bump_spacing [expr {$half_pitch - $plan(bump_strap)}]
set bump_offset  [expr {$half_pitch - $plan(die_margin) - $plan(bump_strap) / 2}]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $plan(bump_strap) -spacing $bump_spacing \
  -pitch $plan(bump_pitch) -offset $bump_offset
add_pdn_stripe -grid core -layer M9 -width $plan(bump_strap) -spacing $bump_spacing \
  -pitch $plan(bump_pitch) -offset $bump_offset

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

# ---------------------------------------------------------------- bumps

# Each bump stands on a crossing of its rail's M8 and M9 straps. The sites go
# to a file for sign-off's feed points.
proc strap_boxes {net layer} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

set bumps [open $::env(BUILD_DIR)/reports/bumps.txt w]
foreach net {VDD VSS} {
  foreach vertical [strap_boxes $net M9] {
    foreach horizontal [strap_boxes $net M8] {
      lassign $vertical   vx0 vy0 vx1 vy1
      lassign $horizontal hx0 hy0 hx1 hy1
      if {$vx0 < $hx1 && $hx0 < $vx1 && $vy0 < $hy1 && $hy0 < $vy1} {
        puts $bumps [format "%s M9 %.3f %.3f" $net [microns [expr {($vx0 + $vx1) / 2}]] \
                                                   [microns [expr {($hy0 + $hy1) / 2}]]]
      }
    }
  }
}
close $bumps

save_stage
