# -----------------------------------------------------------------------------
# clock.tcl  Partition trunk, register trees and repair of the top
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/winslow_iq/setup.tcl

open_stage_corners detail_place $plan(repair_corners)
read_sdc $::env(SDC_FILE)

# Latencies are balanced at nominal delays, as the partition's insertion
# delay is measured.
unset_timing_derate
set_kit_rules
set_wire_rc -clock -layer $plan(clock_layer)

set block [ord::get_db_block]

proc um_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A buffer of the given master on a legal site near (x y), fixed there with
# the orientation of its row
proc place_clock_buffer {name master x y} {
  set block [ord::get_db_block]
  set x [expr {round($x / $::plan(site_width)) * $::plan(site_width)}]
  set y [expr {round($y / $::plan(row_height)) * $::plan(row_height)}]
  set orient R0
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == [um_to_dbu $y]} {
      set orient [$row getOrient]
      break
    }
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation [um_to_dbu $x] [um_to_dbu $y]
  $inst setPlacementStatus FIRM
  return $inst
}

proc connect_pin {inst pin net} {
  [$inst findITerm $pin] connect $net
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ---------------------------------------------------------------- latencies

# Latency of the partitions' registers is the trunk's arrival at the clock
# pin plus the partition's mean insertion delay at that pin's slew, from the
# table measured on its routed database when its views were written.
set partition_library [lsearch -inline -glob $::env(LIBS_SLOW) *$plan(partition)_slow.lib]
set insertion_file [open [file join [file dirname $partition_library] $plan(partition)_clock.txt]]
set insertion_table {}
foreach line [split [read $insertion_file] \n] {
  if {[regexp {^\s*([0-9.]+)\s+([0-9.]+)} $line -> slew mean]} {
    lappend insertion_table $slew $mean
  }
}
close $insertion_file
if {[llength $insertion_table] < 4} {
  error "no insertion table beside $partition_library"
}

proc partition_insertion {slew} {
  set table $::insertion_table
  for {set i 2} {$i < [llength $table] - 2 && $slew > [lindex $table $i]} {incr i 2} {}
  lassign [lrange $table [expr {$i - 2}] [expr {$i + 1}]] x0 y0 x1 y1
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc partition_latency {} {
  set total 0.0
  foreach index {0 1 2 3} {
    set pin [get_pins u_cluster$index/$::plan(clock_port)]
    set inside [partition_insertion [get_property $pin slew_max]]
    set total [expr {$total + [get_property $pin arrival_max_rise] + $inside}]
  }
  return [expr {$total / 4}]
}

proc register_latency {} {
  set total 0.0
  set count 0
  foreach cell [all_registers -clock clk] {
    set master [[[ord::get_db_block] findInst [get_full_name $cell]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock"] {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / max($count, 1)}]
}

# ---------------------------------------------------------------- register trees

# The tree builder would gather the partitions on a macro tree, clocked
# apart from the registers, so their clock pins move to the trunk below. The
# queue SRAMs stay on their wrappers' clock gates through the build, which
# then balances each gate with the SRAM behind it, as it does the registers'
# gates. Gates hung higher on the tree after the build loaded the buffers of
# whole register branches and made them late.
set clock_net [[$block findBTerm $plan(clock_port)] getNet]
set partitions {}
set memory_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $plan(partition)} {
    lappend partitions $inst
  } elseif {$master eq $plan(memory)} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getName] in {rclk wclk} && $net ne "NULL"} {
        lappend memory_pins [list $iterm $net]
      }
    }
  }
}
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]

# Each SRAM clock gate moves beside its SRAM's clock pin, just outside the
# halo, at a size that drives the pin's 25 fF. The gate of one drive left
# where placement put it took up to 200 ps to its pin.
foreach pin $memory_pins {
  lassign $pin iterm net
  set gate [[$net getFirstOutput] getInst]
  $gate swapMaster [[ord::get_db] findMaster $plan(memory_gate)]
  set memory_box [[$iterm getInst] getBBox]
  lassign [pin_centre $iterm] x y
  set outward [expr {$x - [microns [$memory_box xMin]] < [microns [$memory_box xMax]] - $x ? -1 : 1}]
  set x [expr {$x + $outward * ($plan(halo) + 1.0) - ($outward < 0 ? [microns [[$gate getMaster] getWidth]] : 0)}]
  $gate setLocation [um_to_dbu [expr {round($x / $plan(site_width)) * $plan(site_width)}]] \
                    [um_to_dbu [expr {round($y / $plan(row_height)) * $plan(row_height)}]]
}
detailed_placement

set partition_pins {}
foreach inst $partitions {
  set iterm [$inst findITerm $plan(clock_port)]
  $iterm disconnect
  lappend partition_pins [pin_centre $iterm]
}
puts "clock: [llength $partition_pins] partition clock pins off the tree build, [llength $memory_pins] SRAM clock pins behind their gates"

clock_tree_synthesis \
  -root_buf   $plan(clock_root_buffer) \
  -buf_list   $plan(clock_buffers) \
  -apply_ndr  none \
  {*}[tree_options $plan(clock_max_skew)]

set register_roots [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]

# ---------------------------------------------------------------- partition trunk

set port_box     [[lindex [[$block findBTerm $plan(clock_port)] getBPins] 0] getBBox]
set port_x       [microns [$port_box xMin]]
set port_y       [microns [$port_box yMin]]
set corridor_low [lindex [lindex $partition_pins 0] 1]
set trunk_y      [expr {$corridor_low + $plan(trunk_height) * ([figure notch_bottom] - $corridor_low)}]
set leaf_y       [expr {$corridor_low + $plan(trunk_leaf_rise)}]
lassign [lmap pin $partition_pins {lindex $pin 0}] pin0 pin1 pin2 pin3
set centre_x     [expr {($pin1 + $pin2) / 2}]
set west_x       [expr {($pin0 + $pin1) / 2}]
set east_x       [expr {($pin2 + $pin3) / 2}]

# The root stands beside the clock pin, the rest along the corridor.
set root   [place_clock_buffer clock_trunk_root   $plan(trunk_buffer) [expr {$port_x - 2.0}] [expr {$port_y - 3.0}]]
set centre [place_clock_buffer clock_trunk_centre $plan(trunk_buffer) $centre_x $trunk_y]
set west   [place_clock_buffer clock_trunk_west   $plan(trunk_buffer) $west_x   $trunk_y]
set east   [place_clock_buffer clock_trunk_east   $plan(trunk_buffer) $east_x   $trunk_y]
connect_pin $root A $clock_net

set trunk_nets {}
foreach {name driver loads} [list \
    clock_trunk   $root   [list $centre] \
    clock_arms    $centre [list $west $east] \
    clock_west    $west   {} \
    clock_east    $east   {}] {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  connect_pin $driver Y $net
  foreach load $loads {
    connect_pin $load A $net
  }
  lappend trunk_nets $net
}

# A leaf buffer above each partition's clock pin, fed from the buffer
# between its pair
foreach inst $partitions pin $partition_pins index {0 1 2 3} {
  set leaf [place_clock_buffer clock_leaf_$index $plan(trunk_buffer) [lindex $pin 0] $leaf_y]
  connect_pin $leaf A [$block findNet [expr {$index < 2 ? "clock_west" : "clock_east"}]]
  set net [odb::dbNet_create $block clock_partition_$index]
  $net setSigType CLOCK
  connect_pin $leaf Y $net
  [$inst findITerm $plan(clock_port)] connect $net
  lappend trunk_nets $net
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Double width and spacing on M5 and M6, and the branches of each level
# matched in length. The leaf stubs, 2.7 um down to the partitions' pins
# among the group bus pins, keep the default rule.
create_ndr -name $plan(trunk_rule) -width *2 -spacing *2
set trunk_names [lmap net $trunk_nets {$net getName}]
foreach name $trunk_names {
  if {![string match clock_partition_* $name]} {
    assign_ndr -ndr $plan(trunk_rule) -net $name
  }
}
set_net_routing -layers $plan(trunk_layers) [get_nets $trunk_names]
set_net_routing -match_length 1.0 [get_nets {clock_west clock_east}]
set_net_routing -match_length 1.0 [get_nets {clock_partition_0 clock_partition_1 clock_partition_2 clock_partition_3}]
puts [format "clock: trunk at y %.2f um, centre x %.2f, branches at x %.2f and %.2f, leaves at y %.2f" \
  $trunk_y $centre_x $west_x $east_x $leaf_y]

# ---------------------------------------------------------------- balance

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The earlier side is delayed at its root, one buffer at a time, until the
# two means lie within half a buffer's delay. Routed, the trunk comes out
# about 30 ps later than estimated here and the registers 10 to 17 ps, so the
# register side stops short of the partitions rather than passing them, and
# the ECO round adds a buffer where routing leaves a whole one missing.
set balance [open $::env(BUILD_DIR)/reports/clock_balance.txt w]
set delays 0
while {1} {
  set partition_mean [partition_latency]
  set register_mean  [register_latency]
  set gap [expr {$partition_mean - $register_mean}]
  puts $balance [format "partitions %.1f ps, registers %.1f ps, gap %.1f ps after %d delay buffers" \
    $partition_mean $register_mean $gap $delays]
  if {$delays > 0 && ($gap >= 0 ? $gap < $step : -$gap <= $step / 2) || $delays >= $plan(clock_delay_limit)} {
    break
  }
  if {$gap > 0} {
    set loads [lmap iterm $register_roots {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    set before $register_mean
  } else {
    set loads [list [$root getName]/A]
    set before $partition_mean
  }
  set buffer [insert_buffer -buffer_cell $plan(clock_delay_buffer) -load_pins $loads \
                -location [list [expr {$port_x - 14.0 - 2.0 * $delays}] [expr {$port_y - 3.0}]] \
                -buffer_name clock_delay -net_name clock_delay]
  estimate_parasitics -placement
  set step [expr {abs(($gap > 0 ? [register_latency] : [partition_latency]) - $before)}]
  incr delays
}

# The SRAMs follow the registers through their clock gates.
set memory_total 0.0
foreach pin $memory_pins {
  set memory_total [expr {$memory_total + [get_property [get_pins [[[lindex $pin 0] getInst] getName]/[[[lindex $pin 0] getMTerm] getName]] arrival_max_rise]}]
}
puts $balance [format "SRAM clock pins %.1f ps" [expr {$memory_total / max([llength $memory_pins], 1)}]]
close $balance
set balance [open $::env(BUILD_DIR)/reports/clock_balance.txt]
puts "clock: [read $balance]"
close $balance

# Hand-made parts of the network keep their cells and wires through repair.
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|leaf|delay)} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
set_dont_touch [get_nets $trunk_names]

# ---------------------------------------------------------------- constraints again

# Port budgets count from the mean arrival at the registers, which the
# constraints find only once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew > $::env(BUILD_DIR)/reports/clock_skew_before_repair.txt

# ---------------------------------------------------------------- reset bypass

# Setup repair may remap the reset's test bypass into gates that leave the
# raw rst_n unblocked by test_mode = 0 and masked only by the synchronizer's
# output, which every crossing search takes as a path around the
# synchronizer. The bypass keeps the gates of synthesis.
proc logic_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend loads {*}[logic_loads [[$inst findITerm Y] getNet]]
    } elseif {![[$inst getMaster] isSequential]} {
      lappend loads $inst
    }
  }
  return $loads
}

set bypass [logic_loads [[$block findBTerm rst_n] getNet]]
# Tie cells that hold the flop's set pin take its name too.
foreach inst [get_cells u_reset_sync.second_stage*] {
  set inst [$block findInst [get_full_name $inst]]
  if {[[$inst getMaster] isSequential]} {
    lappend bypass {*}[logic_loads [[$inst findITerm QN] getNet]]
  }
}
foreach inst [lsort -unique $bypass] {
  set_dont_touch [get_cells [$inst getName]]
}
puts "clock: [llength [lsort -unique $bypass]] cells of the reset bypass kept: [lmap inst [lsort -unique $bypass] {$inst getName}]"

# ---------------------------------------------------------------- repair

# Group-bus branches that reach a partition later than its budget allows are
# held to the budget, which setup repair then meets.
source $::env(FLOW_DIR)/common/group_budget.tcl
hold_group_late_budgets

repair_design
repair_timing -setup -setup_margin $plan(setup_margin)
repair_hold -hold_margin $plan(hold_margin)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_cts -out_file $::env(BUILD_DIR)/reports/clock_tree.txt
report_clock_skew > $::env(BUILD_DIR)/reports/clock_skew.txt
report_clock_latency -include_internal_latency > $::env(BUILD_DIR)/reports/clock_latency.txt
foreach corner $plan(repair_corners) {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
    > $::env(BUILD_DIR)/reports/clock_paths_max_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded \
    > $::env(BUILD_DIR)/reports/clock_paths_min_$corner.txt
}
report_stage
save_stage
