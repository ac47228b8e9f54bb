# -----------------------------------------------------------------------------
# eco.tcl  Timing ECO round on the routed top
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/winslow_iq/setup.tcl

open_clocked_stage route $plan(repair_corners)

# ---------------------------------------------------------------- routed nets again

# Cells and the nets on their pins, to find what an edit touched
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

# Only new and resized cells move in legalization, and the nets whose pins
# were added, removed or moved are routed again.
proc route_changes {before extra_nets report} {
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

  set after [cell_snapshot]
  set touched $extra_nets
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
  detailed_route -output_drc $report -verbose 1
  global_connect
}

# ---------------------------------------------------------------- parasitics

# The round reads its own extraction of the routed wires, so that make gives
# the same database whether or not sign-off has run.
extract_for_timing $::env(BUILD_DIR)/route.spef

# ---------------------------------------------------------------- clock balance

# The clock stage balances the register tree against the partitions on
# placement estimates, and the routed trunk, matched in length, comes out
# later than estimated. On the extracted routes, delay buffers at the root of
# the later side's tree bring the two means within half a buffer.
set block [ord::get_db_block]
set partition_library [lsearch -inline -glob $::env(LIBS_SLOW) *$plan(partition)_slow.lib]
set insertion_file [open [file join [file dirname $partition_library] $plan(partition)_clock.txt]]
set insertion_table {}
foreach line [split [read $insertion_file] \n] {
  if {[regexp {^\s*([0-9.]+)\s+([0-9.]+)} $line -> slew mean]} {
    lappend insertion_table $slew $mean
  }
}
close $insertion_file

proc partition_insertion {slew} {
  set table $::insertion_table
  for {set i 2} {$i < [llength $table] - 2 && $slew > [lindex $table $i]} {incr i 2} {}
  lassign [lrange $table [expr {$i - 2}] [expr {$i + 1}]] x0 y0 x1 y1
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Register clock pins below a net, through buffers and clock gates
proc sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || [$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {[string match BUF* $name] || [string match ICG* $name]} {
      set output [$inst findITerm [expr {[string match ICG* $name] ? "GCLK" : "Y"}]]
      if {[$output getNet] ne "NULL"} {
        lappend sinks {*}[sinks_below [$output getNet]]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc clock_means {root} {
  set registers [sinks_below $root]
  set total 0.0
  foreach iterm $registers {
    set total [expr {$total + [pin_arrival $iterm]}]
  }
  set partitions 0.0
  foreach index {0 1 2 3} {
    set pin [get_pins u_cluster$index/$::plan(clock_port)]
    set partitions [expr {$partitions + [get_property $pin arrival_max_rise] \
                          + [partition_insertion [get_property $pin slew_max]]}]
  }
  return [list [expr {$total / max([llength $registers], 1)}] [expr {$partitions / 4}]]
}

# The register tree's root is the net below the last delay buffer at the port.
set register_root [[$block findBTerm $plan(clock_port)] getNet]
set step 0.0
while {1} {
  set next ""
  foreach iterm [$register_root getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match clock_delay* [$inst getName]]} {
      set next [[$inst findITerm Y] getNet]
      set step [expr {[pin_arrival [$inst findITerm Y]] - [pin_arrival $iterm]}]
    }
  }
  if {$next eq ""} {
    break
  }
  set register_root $next
}

unset_timing_derate
lassign [clock_means $register_root] register_mean partition_mean
set gap [expr {$partition_mean - $register_mean}]
set delays [expr {$step > 0.0 ? min(round($gap / $step), $plan(clock_delay_limit)) : 0}]
puts [format "eco: partitions %.1f ps, registers %.1f ps, gap %.1f ps; %d delay buffers of about %.1f ps" \
  $partition_mean $register_mean $gap $delays $step]

if {$delays != 0} {
  global_route -start_incremental
  set before [cell_snapshot]
  set touched {}
  for {set index 0} {$index < abs($delays)} {incr index} {
    if {$delays > 0} {
      set loads [lmap iterm [$register_root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    } else {
      set loads [list [[$block findInst clock_trunk_root] findITerm A]]
    }
    set net [[lindex $loads 0] getNet]
    lappend touched [$net getName]
    set location [[[lindex $loads 0] getInst] getLocation]
    insert_buffer -buffer_cell $plan(clock_delay_buffer) \
      -load_pins [lmap iterm $loads {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] \
      -location [list [microns [lindex $location 0]] [expr {[microns [lindex $location 1]] + 2 * $plan(row_height)}]] \
      -buffer_name clock_delay_eco -net_name clock_delay_eco
    set buffer [[[[lindex $loads 0] getNet] getFirstOutput] getInst]
    set_dont_touch [get_cells [$buffer getName]]
    if {$delays > 0} {
      set register_root [[$buffer findITerm Y] getNet]
    }
  }
  route_changes $before $touched $::env(BUILD_DIR)/reports/eco_clock_drc.txt
  extract_for_timing $::env(BUILD_DIR)/eco_clock.spef
  lassign [clock_means $register_root] register_mean partition_mean
  puts [format "eco: partitions %.1f ps, registers %.1f ps after the delay buffers" $partition_mean $register_mean]
}

# ---------------------------------------------------------------- register skew

# Routed, the arms of the register tree drift apart from the tree builder's
# estimate, the west arm up to 18 ps later and the east up to 8 ps earlier.
# Until the registers lie within the aim, the highest buffer above the
# earliest register whose registers all lie early moves to the slower
# threshold flavour, or else the highest above the latest register whose
# registers all lie late moves to the faster one. The swap keeps the cell's
# outline and pins, so no wire changes, and a swap that widens the skew is
# taken back.
set skew_limit 30.0
set skew_aim   [expr {$skew_limit - 4.0}]

proc register_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {![[$inst getMaster] isBlock]} {
      lappend arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

# Buffers of the register tree above a clock pin, lowest first
proc tree_buffers_above {pin_name} {
  set pin  [get_pins $pin_name]
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set buffers {}
  while {[set driver [[$iterm getNet] getFirstOutput]] ne "NULL"} {
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend buffers $inst
      set iterm [$inst findITerm A]
    } elseif {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      break
    }
  }
  return $buffers
}

proc threshold_swap {master direction} {
  set order {SL L R}
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return ""
  }
  set index [expr {[lsearch $order $flavour] + ($direction eq "slower" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  return $stem[lindex $order $index]
}

proc arrival_range {arrivals} {
  set values [dict values $arrivals]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set tried {}
set swaps 0
while {$swaps < 24} {
  set arrivals [register_arrivals]
  lassign [arrival_range $arrivals] low high
  puts [format "eco: register skew %.1f ps, %.1f to %.1f ps, after %d threshold swaps" \
    [expr {$high - $low}] $low $high $swaps]
  if {$high - $low <= $skew_aim} {
    break
  }
  set below [dict create]
  foreach {pin arrival} $arrivals {
    foreach inst [tree_buffers_above $pin] {
      dict lappend below [$inst getName] $arrival
    }
    if {$arrival == $low} {
      set earliest $pin
    }
    if {$arrival == $high} {
      set latest $pin
    }
  }

  set choice {}
  foreach {pin direction} [list $earliest slower $latest faster] {
    foreach inst [lreverse [tree_buffers_above $pin]] {
      set name [$inst getName]
      if {$name in $tried || [regexp {^clock_(trunk|leaf|delay)} $name]} {
        continue
      }
      set spread [dict get $below $name]
      if {$direction eq "slower" && [tcl::mathfunc::max {*}$spread] > $high - $skew_aim / 2
          || $direction eq "faster" && [tcl::mathfunc::min {*}$spread] < $low + $skew_aim / 2} {
        continue
      }
      set master [threshold_swap [[$inst getMaster] getName] $direction]
      if {$master ne ""} {
        set choice [list $inst $master]
        break
      }
    }
    if {$choice ne ""} {
      break
    }
  }
  if {$choice eq ""} {
    break
  }

  lassign $choice inst master
  set previous [[$inst getMaster] getName]
  lappend tried [$inst getName]
  replace_cell [$inst getName] $master
  lassign [arrival_range [register_arrivals]] new_low new_high
  if {$new_high - $new_low >= $high - $low} {
    replace_cell [$inst getName] $previous
    puts [format "eco: %s kept as %s, %s gave %.1f ps" [$inst getName] $previous $master [expr {$new_high - $new_low}]]
  } else {
    puts [format "eco: %s from %s to %s" [$inst getName] $previous $master]
    incr swaps
  }
}

# Derates again for the timing round
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Group-bus branches that the routed wires bring to a partition earlier than
# its early budget and the margin are padded again on the extracted routes,
# since global routing reads these paths a little slower than they are.
source $::env(FLOW_DIR)/common/group_budget.tcl
pad_group_budgets $plan(group_margin) $plan(eco_hold_margin)

# Branches that the routed wires bring to a partition later than its late
# budget are held to it, so that the round's setup repair meets it: global
# routes read the long branches to u_cluster3 up to 25 ps faster than their
# extraction once their cells were downsized (run 14).
hold_group_late_budgets

set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
puts [format "eco: setup %.1f ps, hold %.1f ps before the round" $setup_slack $hold_slack]

# ---------------------------------------------------------------- timing round

# A round repairs on the estimates of the wires that it changes, and its new
# wires can read several ps worse once routed and extracted. A further round
# runs while the extracted hold stays under the floor, up to a fixed count.
set round 0
set aim $plan(eco_hold_margin)
while {$round < $plan(eco_rounds) && ($setup_slack < $plan(eco_setup_floor) || $hold_slack < $aim)} {
  incr round
  global_route -start_incremental
  set before [cell_snapshot]
  if {$setup_slack < $plan(eco_setup_floor)} {
    repair_timing -setup -setup_margin $plan(eco_setup_margin) {*}[eco_setup_options]
  }
  repair_hold -hold_margin $plan(eco_hold_margin) {*}[eco_hold_options]
  route_changes $before {} $::env(BUILD_DIR)/reports/eco_drc.txt
  extract_for_timing $::env(BUILD_DIR)/eco.spef
  set setup_slack [worst_slack -max]
  set hold_slack  [worst_slack -min]
  puts [format "eco: setup %.1f ps, hold %.1f ps after round %d" $setup_slack $hold_slack $round]
  set aim $plan(eco_hold_floor)
}
if {$round == 0} {
  puts "eco: no violation, the routed database stays as it is"
}

save_stage

extract_for_timing $::env(BUILD_DIR)/eco.spef
report_stage
