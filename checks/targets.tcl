# -----------------------------------------------------------------------------
# targets.tcl  Area, threshold, utilization and clock targets of a level
# -----------------------------------------------------------------------------

source $::env(CHECK_DIR)/common.tcl

set level     $::env(LEVEL)
set stage     $::env(STAGE)
set out_dir   $::env(OUT_DIR)
set partition wiq_cluster

# ---------------------------------------------------------------- targets

# Hold buffers, SLVT share and partition utilization are the specification's,
# and the clock targets are derived in its section on floorplan, clocking and
# power.
set target(hold_area)        0.08
set target(slvt)             0.35
set target(utilization)      0.54
set target(tolerance)        0.01
set target(top_free_fill)    0.54
set target(partition_skew)   25.0
set target(partition_insert) 250.0

run_check targets {
  file mkdir $out_dir
  puts "targets: $level at stage $stage ($::env(DESIGN))"
  read_libraries slow
  read_db $::env(DESIGN)

  if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
    puts "targets: test case $::env(FAULT)"
    source $::env(FAULT)
  }

  set block [ord::get_db_block]

  # ---------------------------------------------------------------- cells

  # Hold buffers are the cells that the hold repair marked, or that carry its
  # names where a database lost the mark.
  set cells       0
  set slvt        0
  set cell_area   0.0
  set macro_area  0.0
  set hold_area   0.0
  set hold_cells  0
  set marked      0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [master_area $master]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {![is_logic_cell $master]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    incr slvt [string match *_SL [$master getName]]
    set mark [expr {[odb::dbBoolProperty_find $inst hold_buffer] ne "NULL"}]
    incr marked $mark
    if {$mark || [string match hold* [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $area}]
    }
  }
  if {$cells == 0} {
    error "no logic cells"
  }

  set share [expr {$hold_area / $cell_area}]
  judge targets/hold_area [expr {$share < $target(hold_area)}] \
    [format "%d hold buffers (%d marked), %.1f of %.1f um2, %.2f%% of cell area (limit %.0f%%); stage %s" \
      $hold_cells $marked $hold_area $cell_area [expr {100 * $share}] [expr {100 * $target(hold_area)}] $stage]
  if {$hold_cells == 0} {
    puts "note  targets/hold_area  no hold buffer at stage $stage"
  }

  set share [expr {double($slvt) / $cells}]
  judge targets/slvt [expr {$share <= $target(slvt)}] \
    [format "%d of %d cells SLVT, %.1f%% (limit %.0f%%); stage %s" \
      $slvt $cells [expr {100 * $share}] [expr {100 * $target(slvt)}] $stage]

  # ---------------------------------------------------------------- utilization

  set core [core_area]
  set used [expr {($cell_area + $macro_area) / $core}]
  if {$level eq $partition} {
    set property [odb::dbDoubleProperty_find $block outline_utilization]
    if {$property eq "NULL"} {
      error "the database keeps no outline_utilization figure"
    }
    set outline [$property getValue]
    judge targets/utilization [expr {abs($outline - $target(utilization)) <= $target(tolerance)}] \
      [format "outline set at %.1f%% of synthesized cells and SRAMs (target %.0f%%); %.1f%% of the core at stage %s" \
        [expr {100 * $outline}] [expr {100 * $target(utilization)}] [expr {100 * $used}] $stage]
  } else {
    set free [expr {$core - $macro_area}]
    set fill [expr {$cell_area / $free}]
    judge targets/utilization [expr {$fill <= $target(top_free_fill)}] \
      [format "%.1f%% of the L's core of %.0f um2 used, partitions and SRAMs included; the top's own cells fill %.1f%% of the %.0f um2 that they leave (limit %.0f%%); stage %s" \
        [expr {100 * $used}] $core [expr {100 * $fill}] $free [expr {100 * $target(top_free_fill)}] $stage]
  }

  # ---------------------------------------------------------------- clock

  # The top's skew and its balance against the partitions' registers are
  # judged by flat timing, which reads the trees of both levels.
  if {$level ne $partition} {
    return
  }
  if {![stage_has_tree $stage]} {
    judge targets/clock_skew 0 "no clock tree at stage $stage"
    judge targets/clock_insertion 0 "no clock tree at stage $stage"
    return
  }

  read_sdc $::env(SDC_DIR)/func.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
  if {[info exists ::env(SPEF)] && [file exists $::env(SPEF)]} {
    read_spef $::env(SPEF)
    set parasitics "extracted"
  } else {
    estimate_parasitics -placement
    set parasitics "placement estimates"
  }

  # Arrivals are nominal, without the derates of the constraints.
  unset_timing_derate

  set arrivals {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "no clk register with a clock arrival"
  }
  set arrivals [lsort -real $arrivals]
  set earliest [lindex $arrivals 0]
  set latest   [lindex $arrivals end]
  set mean     [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set skew     [expr {$latest - $earliest}]
  set figures [format "%d registers, arrival %.1f to %.1f ps, mean %.1f; slow corner, %s; stage %s" \
    [llength $arrivals] $earliest $latest $mean $parasitics $stage]

  judge targets/clock_skew [expr {$skew <= $target(partition_skew)}] \
    [format "skew %.1f ps (limit %.0f), %s" $skew $target(partition_skew) $figures]
  judge targets/clock_insertion [expr {$mean <= $target(partition_insert)}] \
    [format "insertion %.1f ps (limit %.0f), %s" $mean $target(partition_insert) $figures]
}
