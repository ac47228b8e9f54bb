# -----------------------------------------------------------------------------
# pdn.tcl  Power grid of the cluster partition, M1 to M6
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/wiq_cluster/setup.tcl

open_stage floorplan

# ---------------------------------------------------------------- supplies

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid

# Rails on M1 and M2, straps on M5 and M6. A rail is fed by a via stack at
# every M5 strap, and the M5 pitch keeps the rail ends beside the SRAMs' halos
# short, where the densest logic of the partition sits. The M6 straps are the
# pins that the top's M7 straps land on, centred on the core's height.
lassign $plan(grid_m5) m5_width m5_spacing m5_pitch
lassign $plan(grid_m6) m6_width m6_spacing m6_pitch
set core [[ord::get_db_block] getCoreArea]
set core_height [microns [$core dy]]
set m6_pairs  [expr {int(($core_height - 2 * $m6_width - $m6_spacing) / $m6_pitch) + 1}]
set m6_offset [expr {($core_height - ($m6_pairs - 1) * $m6_pitch - $m6_width - $m6_spacing) / 2}]
set m6_offset [expr {round(1000 * $m6_offset) / 1000.0}]

define_pdn_grid -name core -voltage_domains CORE -pins $plan(supply_pins)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---------------------------------------------------------------- SRAM grid

# The SRAMs' supply pins run on M4; M5 straps over them reach the core grid.
define_pdn_grid -name memories -macro -cells $plan(memory) -voltage_domains CORE -halo $plan(halo)
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage
