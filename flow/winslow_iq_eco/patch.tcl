# -----------------------------------------------------------------------------
# patch.tcl  Release 1.1 TAP logic on the routed top of 1.0
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/winslow_iq/setup.tcl
source $::env(FLOW_DIR)/winslow_iq_eco/edit.tcl

# ---------------------------------------------------------------- start

define_corners {*}$plan(repair_corners)
foreach corner $plan(repair_corners) {
  foreach library $::env(LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_kit_rules

foreach {layer share} $plan(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $share
}
set_routing_layers -signal $plan(signal_layers) -clock $plan(clock_layers)

source $::env(ECO_PLAN)
set block [ord::get_db_block]
set start [cell_snapshot]
set start_nets [net_snapshot]
global_route -start_incremental

# ---------------------------------------------------------------- old logic

# The changed registers let go of their inputs, and the old gates that then
# drive nothing go, with the nets that only they used.
foreach entry $eco_inputs {
  lassign $entry name pin
  [[$block findInst $name] findITerm $pin] disconnect
}
set emptied {}
foreach name $eco_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name in the start database"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend emptied [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
}
set nets_removed 0
foreach name [lsort -unique $emptied] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr nets_removed
  }
}
puts "eco: [llength $eco_removed] cells and $nets_removed nets removed"

# ---------------------------------------------------------------- new logic

set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master_name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $pins {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
    [$inst findITerm $pin] connect $net
  }
  lappend new_cells $inst
}
foreach entry $eco_inputs {
  lassign $entry name pin net_name
  [[$block findInst $name] findITerm $pin] connect [$block findNet $net_name]
}
global_connect
puts "eco: [llength $new_cells] cells added"

# ---------------------------------------------------------------- placement

# Fillers give way within 3 um and a row of a new cell's place.
set plan(eco_window)      3.0
set plan(eco_window_rows) 1

# Each new cell starts at the mean place of the cells that it shares nets
# with, and the fillers around those places make room for it. Legalizing
# then moves only the new cells.
place_near_neighbours $new_cells
set freed [free_sites_around $new_cells $plan(eco_window) $plan(eco_window_rows)]
puts "eco: [llength $freed] fillers removed around the new cells"

legalize_new $new_cells
count_moved $start legalizing

# ---------------------------------------------------------------- slew and load

# The new gates sit by their registers, and the nets between the TAP's core
# and a far register get repeaters. Every cell of the start is held, so that
# repair only buffers. Repair goes by the global routes, since the nets to
# the east end run longer through the corridor than placement estimates
# foretell.
proc repair_edit {cells label} {
  global plan start freed
  set held [hold_all_but $cells]
  set before_repair [cell_snapshot]
  repair_design
  set repeaters [cells_since $before_repair]
  count_moved $start "repair by $label"
  puts "eco: [llength $repeaters] repeaters added by $label"
  if {[llength $repeaters] > 0} {
    lappend freed {*}[free_sites_around $repeaters $plan(eco_window) $plan(eco_window_rows)]
    legalize_new [concat $cells $repeaters]
    count_moved $start "legalizing the repeaters"
  }
  free_held $held
  return [concat $cells $repeaters]
}

foreach name [touched_nets $start] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(BUILD_DIR)/reports/patch_electrical_routed.txt
global_route -start_incremental
set new_cells [repair_edit $new_cells "global routes"]

# ---------------------------------------------------------------- routing

set rerouted [touched_nets $start]
set held [hold_all_but $new_cells]
route_again $rerouted $::env(BUILD_DIR)/reports/patch_drc.txt
if {[count_moved $start routing] > 0} {
  error "eco: cells of the start moved"
}
free_held $held

write_edit_report $start $start_nets $freed $rerouted $::env(BUILD_DIR)/reports/patch_edit.txt
save_stage

extract_for_timing $::env(BUILD_DIR)/patch.spef
report_corner_paths $plan(repair_corners)
report_stage
