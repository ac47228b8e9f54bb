# -----------------------------------------------------------------------------
# eco.tcl  Timing ECO round on the routed cluster partition
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/wiq_cluster/setup.tcl

open_clocked_stage route $plan(repair_corners)

# ---------------------------------------------------------------- parasitics

# The round reads its own extraction of the routed wires, so that make gives
# the same database whether or not sign-off has run.
extract_for_timing $::env(BUILD_DIR)/route.spef

set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
puts [format "eco: setup %.1f ps, hold %.1f ps before the round" $setup_slack $hold_slack]

# ---------------------------------------------------------------- round

# Cells and the nets on their pins, to find what the repair touched
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $cells
}

# Hold buffers put in at the clock tree stage can outlive their need once the
# wires are extracted, and some then sit on paths short of setup. Each one
# whose output still misses the setup margin goes, one at a time, while the
# hold slack through it keeps room for its delay at the fast corner.
proc release_hold_buffers {setup_margin hold_room} {
  set removed {}
  while {1} {
    set best {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[odb::dbBoolProperty_find $inst hold_buffer] eq "NULL"} {
        continue
      }
      set output [get_pins [$inst getName]/Y]
      set setup [get_property $output slack_max]
      if {$setup >= $setup_margin || [get_property $output slack_min] < $hold_room} {
        continue
      }
      if {[llength $best] == 0 || $setup < [lindex $best 1]} {
        set best [list [$inst getName] $setup]
      }
    }
    if {[llength $best] == 0} {
      break
    }
    remove_buffers [lindex $best 0]
    lappend removed [lindex $best 0]
  }
  puts "eco: [llength $removed] hold buffers removed from paths short of setup: $removed"
}

if {$setup_slack < $plan(eco_setup_margin) || $hold_slack < $plan(eco_hold_floor)} {
  set before [cell_snapshot]

  global_route -start_incremental
  if {$setup_slack < $plan(eco_setup_margin)} {
    release_hold_buffers $plan(eco_setup_margin) [expr {$plan(eco_hold_margin) + $plan(hold_buffer_room)}]
    repair_timing -setup -setup_margin $plan(eco_setup_margin) {*}[eco_setup_options]
  }
  repair_hold -hold_margin $plan(eco_hold_margin) {*}[eco_hold_options]

  # Only new and resized cells move in legalization.
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Nets whose pins were added, removed or moved are routed again.
  set after [cell_snapshot]
  set touched {}
  dict for {name cell} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $cell} {
      lappend touched {*}[lindex $cell 2]
    }
  }
  dict for {name cell} $before {
    if {![dict exists $after $name]} {
      lappend touched {*}[lindex $cell 2]
    }
  }
  set rerouted 0
  foreach name [lsort -unique $touched] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco: $rerouted nets routed again"

  global_route -end_incremental
  detailed_route -output_drc $::env(BUILD_DIR)/reports/eco_drc.txt -verbose 1
  global_connect
} else {
  puts "eco: no violation, the routed database stays as it is"
}

save_stage

extract_for_timing $::env(BUILD_DIR)/eco.spef
report_stage
