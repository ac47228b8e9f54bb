# -----------------------------------------------------------------------------
# stage.tcl  Opening, saving and reporting the stages of a level
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] spares.tcl]

# Options of the layout tool beyond OpenROAD's come from the tool's folder,
# and without it every step keeps its plain form.
if {[info exists ::env(LAYOUT_OPTIONS)]} {
  source $::env(LAYOUT_OPTIONS)
} else {
  proc tree_options {max_skew} { return {} }
  proc eco_setup_options {} { return {} }
  proc route_setup_options {} { return {} }
  proc eco_hold_options {} { return {} }
  proc estimate_rules {rules} {}
}

proc read_libraries {corner} {
  foreach library $::env(LIBS_[string toupper $corner]) {
    read_liberty $library
  }
}

proc read_physical_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

proc open_stage {stage {corner slow}} {
  read_libraries $corner
  read_db $::env(BUILD_DIR)/$stage.odb
}

# Setup and hold are repaired at the slow and fast corners together from the
# clock tree on, each corner with its own libraries, SRAMs included.
proc open_stage_corners {stage corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach library $::env(LIBS_[string toupper $corner]) {
      read_liberty -corner $corner $library
    }
  }
  read_db $::env(BUILD_DIR)/$stage.odb
}

# A stage behind the clock tree reads the constraints as the tree left them,
# with the port budgets counted from the mean arrival at the registers.
proc open_clocked_stage {stage corners} {
  open_stage_corners $stage $corners
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set_kit_rules
}

# Parasitics of the routed wires, handed to the timer through a SPEF file
proc extract_for_timing {path} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $path
  read_spef $path
}

proc save_stage {} {
  write_db  $::env(BUILD_DIR)/$::env(STAGE).odb
  write_def $::env(BUILD_DIR)/$::env(STAGE).def
}

# Layer values of the kit, and the cells that neither synthesis nor repair may
# use. Where the layout tool can, estimates of wires foretell the extraction
# from the kit's rules, so that a long wire of the top is priced by the layers
# that it will take, not at the platform's one value per micron, fitted on
# small blocks, at which placement repair buffered the top's long nets more
# than their routes need (run 14).
proc set_kit_rules {} {
  estimate_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Taps, fillers and decoupling cells are no logic, and the figures leave
# them out.
proc is_logic_cell {master} {
  return [expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}}]
}

# Standard-cell and macro area in square microns, taps and fill left out
proc cell_areas {} {
  set standard 0.0
  set macro 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro [expr {$macro + $area}]
    } elseif {[is_logic_cell $master]} {
      set standard [expr {$standard + $area}]
    }
  }
  return [list $standard $macro]
}

# Figures of the floorplan stay on the block for later stages and checks,
# among them the core's area, since an L-shaped core has no box that gives it.
proc keep_figure {name value} {
  odb::dbDoubleProperty_create [ord::get_db_block] $name $value
}

proc figure {name} {
  set property [odb::dbDoubleProperty_find [ord::get_db_block] $name]
  if {$property eq "NULL"} {
    error "the floorplan kept no figure $name"
  }
  return [$property getValue]
}

# Worst setup and hold paths at each corner, for the run record
proc report_corner_paths {corners} {
  foreach corner $corners {
    foreach {delay kind} {max setup min hold} {
      report_checks -path_delay $delay -corner $corner -group_path_count 5 -format full_clock_expanded \
        > $::env(BUILD_DIR)/reports/$::env(STAGE)_${kind}_$corner.txt
    }
  }
}

# Figures of the stage for the run table
proc report_stage {} {
  check_spares
  set path $::env(BUILD_DIR)/reports/$::env(STAGE).txt
  lassign [cell_areas] standard macro
  lassign [spare_figures] spare_cells spare_area spare_clusters spare_distance
  set core [figure core_area_um2]
  set cells 0
  set flops 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![is_logic_cell $master]} {
      continue
    }
    incr cells
    if {[$master isSequential]} {
      incr flops
    }
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }

  set hold_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[odb::dbBoolProperty_find $inst hold_buffer] ne "NULL"} {
      set master [$inst getMaster]
      set hold_area [expr {$hold_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }

  set report [open $path w]
  puts $report [format "%-24s %s" stage $::env(STAGE)]
  puts $report [format "%-24s %d" cells $cells]
  puts $report [format "%-24s %d" sequential $flops]
  puts $report [format "%-24s %.1f" slvt_pct [expr {100.0 * $slvt / max($cells, 1)}]]
  puts $report [format "%-24s %.1f" cell_area_um2 $standard]
  puts $report [format "%-24s %.1f" macro_area_um2 $macro]
  puts $report [format "%-24s %.1f" core_area_um2 $core]
  puts $report [format "%-24s %.1f" utilization_pct [expr {100.0 * ($standard + $macro) / $core}]]
  puts $report [format "%-24s %.2f" hold_buffer_area_pct [expr {100.0 * $hold_area / $standard}]]
  if {$spare_cells > 0} {
    puts $report [format "%-24s %d" spare_cells $spare_cells]
    puts $report [format "%-24s %d" spare_clusters $spare_clusters]
    puts $report [format "%-24s %.1f" spare_area_um2 $spare_area]
    puts $report [format "%-24s %.2f" spare_area_pct [expr {100.0 * $spare_area / $standard}]]
    puts $report [format "%-24s %.1f" utilization_no_spares_pct [expr {100.0 * ($standard - $spare_area + $macro) / $core}]]
    puts $report [format "%-24s %.1f" spare_distance_um $spare_distance]
  }
  if {[llength [all_clocks]] > 0} {
    puts $report [format "%-24s %.1f" setup_wns_ps [worst_slack -max]]
    puts $report [format "%-24s %.1f" setup_tns_ps [total_negative_slack -max]]
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    puts $report [format "%-24s %.1f" hold_wns_ps [worst_slack -min]]
    puts $report [format "%-24s %.1f" hold_tns_ps [total_negative_slack -min]]
  }
  close $report

  set report [open $path]
  puts [read $report]
  close $report
}

# Hold repair marks the cells that it adds, so that their share of the cell
# area can be counted in every later stage. It may take the kit's delay cells,
# which the rule against the smallest sizes bars elsewhere: one HB4 gives about
# 34 ps at the fast corner in the area of a BUFx4, where a BUFx2 gives 13 ps.
set plan(hold_cells) {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc repair_hold_once {args} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] 1
  }
  unset_dont_use [get_lib_cells $::plan(hold_cells)]
  repair_timing -hold {*}$args
  set_dont_use [get_lib_cells $::plan(hold_cells)]
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      odb::dbBoolProperty_create $inst hold_buffer 1
      incr added
    }
  }
  return $added
}

# A delay cell drives little. One that hold repair put before a large load,
# such as an SRAM's data pin, can come out over the slew limit, which no later
# stage repairs, so it becomes a buffer and hold repair runs once more, on
# the ends that then miss alone; the new cell drives the buffer's input.
set plan(hold_cell_slew)  288
set plan(hold_cell_swap)  BUFx2_ASAP7_75t_R

proc repair_hold {args} {
  set added [repair_hold_once {*}$args]
  set weak {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[odb::dbBoolProperty_find $inst hold_buffer] eq "NULL" || ![string match HB* [[$inst getMaster] getName]]} {
      continue
    }
    if {[get_property [get_pins [$inst getName]/Y] slew_max] > $::plan(hold_cell_slew)} {
      lappend weak [$inst getName]
    }
  }
  foreach name $weak {
    replace_cell $name $::plan(hold_cell_swap)
  }
  if {[llength $weak] > 0} {
    incr added [repair_hold_once {*}$args {*}[eco_hold_options]]
  }
  puts "hold repair: $added cells added, [llength $weak] delay cells made buffers for their slew"
}

# Each switching port meets a buffer or inverter of its own, so that the top
# sees the same driver and load at every pin. Inputs that reach any other
# cell and outputs that any other cell drives get one, which repairs keep.
# An input's buffer drives a few pins close by and takes the smaller cell. A
# delay cell that hold repair put at an input serves as its buffer.
proc buffer_bare_ports {input_cell output_cell skipped} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $skipped} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      set buffer [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]
      if {!$buffer && ([$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal])} {
        set bare 1
      }
    }
    if {$bare} {
      set cell [expr {[$bterm getIoType] eq "INPUT" ? $input_cell : $output_cell}]
      set inst [insert_buffer -buffer_cell $cell -net [$net getName] \
                  -buffer_name port_buffer -net_name port_net]
      set_dont_touch $inst
      incr count
    }
  }
  puts "ports: $count buffers at ports that met logic"
}

# Reads the constraints without their driving cells. A block's views are
# written so, since the driver of the clock port would otherwise be counted
# into every arc of the timing model.
proc read_constraints_without_drivers {path} {
  rename ::set_driving_cell ::set_driving_cell_of_sdc
  proc ::set_driving_cell {args} {}
  read_sdc $path
  rename ::set_driving_cell {}
  rename ::set_driving_cell_of_sdc ::set_driving_cell
}

# Hard placement blockages over each macro and its halo, so that global
# placement leaves the halo free as the cut rows do.
proc block_macro_halos {halo} {
  set die [[ord::get_db_block] getDieArea]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      create_blockage -region [list \
        [expr {max([microns [$box xMin]] - $halo, [microns [$die xMin]])}] \
        [expr {max([microns [$box yMin]] - $halo, [microns [$die yMin]])}] \
        [expr {min([microns [$box xMax]] + $halo, [microns [$die xMax]])}] \
        [expr {min([microns [$box yMax]] + $halo, [microns [$die yMax]])}]]
    }
  }
}

# ---------------------------------------------------------------- downsizing

# Repair sizes repeaters and gates for slew and load on estimated wires, and
# keeps those sizes where the paths through them have slack to spare. Each
# combinational cell whose paths keep at least the margin takes the next
# smaller drive of its function and threshold, while its output net stays
# under the slew bound, most slack first. Clock tree cells, port buffers,
# spares, hold cells, cells under dont_touch and the cone of the kept ports
# keep their size, and the cells behind the given pins of hardened blocks
# keep a margin of their own.
proc cell_area_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    return ""
  }
  return [expr {[$master getWidth] * [$master getHeight]}]
}

set ::smaller_cells [dict create]
proc smaller_cell {master} {
  if {[dict exists $::smaller_cells $master]} {
    return [dict get $::smaller_cells $master]
  }
  set best {}
  if {[regexp {^([A-Za-z0-9]+?)x[0-9p]+f?(_ASAP7_75t_(?:R|L|SL))$} $master -> base flavour]} {
    set area [cell_area_of $master]
    foreach cell [get_lib_cells -quiet */${base}x*${flavour}] {
      set name [get_property $cell name]
      if {![regexp "^${base}x\[0-9p\]+f?${flavour}\$" $name] || [get_property $cell dont_use]} {
        continue
      }
      set smaller [cell_area_of $name]
      if {$smaller ne "" && $smaller < $area && ([llength $best] == 0 || $smaller > [lindex $best 1])} {
        set best [list $name $smaller]
      }
    }
  }
  dict set ::smaller_cells $master [lindex $best 0]
  return [lindex $best 0]
}

proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin ne ""} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# Combinational cells that a port reaches before any register
proc port_cone {ports} {
  set block [ord::get_db_block]
  set cone [dict create]
  set nets {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] || [$master isSequential]
          || [dict exists $cone [$inst getName]]} {
        continue
      }
      dict set cone [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $cone
}

# Combinational cells behind the pins of hardened blocks that match a
# pattern, back to the registers that drive them
proc block_pin_cone {pattern} {
  set block [ord::get_db_block]
  set cone [dict create]
  set nets {}
  if {$pattern eq ""} {
    return $cone
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
          && [string match $pattern [[$iterm getMTerm] getName]]} {
        lappend nets [$iterm getNet]
      }
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [dict exists $cone [$inst getName]]} {
      continue
    }
    dict set cone [$inst getName] 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend nets [$input getNet]
      }
    }
  }
  return $cone
}

proc downsize_cells {setup_margin slew_bound {kept_ports {}} {bus_pins {}} {bus_margin 0}} {
  set block [ord::get_db_block]
  set kept [port_cone $kept_ports]
  set bus [block_pin_cone $bus_pins]
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"
        || [dict exists $kept $name]
        || [regexp {^(clkbuf|clock_|port_buffer|spare)} $name] || [$inst isDoNotTouch]
        || [odb::dbBoolProperty_find $inst hold_buffer] ne "NULL"
        || [smaller_cell [$master getName]] eq ""} {
      continue
    }
    set outputs [lmap iterm [$inst getITerms] {
      expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
    if {[llength $outputs] != 1} {
      continue
    }
    set output [lindex $outputs 0]
    set pin [get_pins $name/[[$output getMTerm] getName]]
    set slack [get_property $pin slack_max]
    set margin [expr {[dict exists $bus $name] ? $bus_margin : $setup_margin}]
    if {$slack ne "INF" && $slack >= $margin} {
      lappend candidates [list $inst $slack $pin [$output getNet] $margin]
    }
  }
  set steps 0
  set saved 0.0
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    lassign $candidate inst slack pin net margin
    while {[set smaller [smaller_cell [set master [[$inst getMaster] getName]]]] ne ""} {
      replace_cell [$inst getName] $smaller
      if {[get_property $pin slack_max] < $margin || [net_slew $net] > $slew_bound} {
        replace_cell [$inst getName] $master
        break
      }
      set saved [expr {$saved + [cell_area_of $master] - [cell_area_of $smaller]}]
      incr steps
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "downsize: %d steps down on %d cells with %.0f ps or more, %.1f um2 less" \
    $steps [llength $candidates] $setup_margin [expr {$saved / $dbu / $dbu}]]
}

# ---------------------------------------------------------------- shared ties

# The SRAMs' constant pins (the write masks) would each get a tie cell of
# their own from repair, one per pin. A tie cell drives a run of neighbouring
# pins of one SRAM instead, as many as keep its load well under its
# capacitance limit, and repair then leaves that net whole.
proc share_memory_ties {loads_per_tie} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fakeregfile_* [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      dict lappend groups [list $inst [[$driver getInst] getMaster] [$driver getMTerm]] $iterm
    }
  }
  set ties 0
  set pins 0
  dict for {key iterms} $groups {
    lassign $key memory tie_master tie_output
    set box [$memory getBBox]
    set placed {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      lappend placed [list $iterm $x $y]
    }
    set placed [lsort -integer -index 2 $placed]
    for {set first 0} {$first < [llength $placed]} {incr first $loads_per_tie} {
      set run [lrange $placed $first [expr {$first + $loads_per_tie - 1}]]
      set name "memory_tie_$ties"
      set tie [odb::dbInst_create $block $tie_master $name]
      set net [odb::dbNet_create $block "${name}_net"]
      [$tie findITerm [$tie_output getName]] connect $net
      set xs [lmap pin $run {lindex $pin 1}]
      set ys [lmap pin $run {lindex $pin 2}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      set x [tcl::mathfunc::min {*}$xs]
      # just outside the SRAM's edge that holds the pins
      if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {[$box xMin] - int(3.0 * $dbu)}]
      } else {
        set x [expr {[$box xMax] + int(2.0 * $dbu)}]
      }
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      foreach pin $run {
        set iterm [lindex $pin 0]
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        incr pins
      }
      set_dont_touch [get_nets "${name}_net"]
      incr ties
    }
  }
  # ties left without a load go
  foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]] && ![string match memory_tie_* [$inst getName]]} {
      set loads 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
        }
      }
      if {$loads == 0 && ![$inst isDoNotTouch] && ![string match spare_* [$inst getName]]} {
        odb::dbInst_destroy $inst
      }
    }
  }
  puts "ties: $pins SRAM pins on $ties shared tie cells of up to $loads_per_tie loads"
}
