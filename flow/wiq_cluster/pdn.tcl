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

# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the pins that
# the top's M7 straps land on.
define_pdn_grid -name core -voltage_domains CORE -pins $plan(supply_pins)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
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
