# -----------------------------------------------------------------------------
# stage.tcl  Opening, saving and reporting the stages of a level
# -----------------------------------------------------------------------------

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

proc save_stage {} {
  write_db  $::env(BUILD_DIR)/$::env(STAGE).odb
  write_def $::env(BUILD_DIR)/$::env(STAGE).def
}

# Layer values of the kit, and the cells that neither synthesis nor repair may use
proc set_kit_rules {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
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
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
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

# Figures of the stage for the run table
proc report_stage {} {
  set path $::env(BUILD_DIR)/reports/$::env(STAGE).txt
  lassign [cell_areas] standard macro
  set core [figure core_area_um2]
  set cells 0
  set flops 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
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

  set report [open $path w]
  puts $report [format "%-24s %s" stage $::env(STAGE)]
  puts $report [format "%-24s %d" cells $cells]
  puts $report [format "%-24s %d" sequential $flops]
  puts $report [format "%-24s %.1f" slvt_pct [expr {100.0 * $slvt / max($cells, 1)}]]
  puts $report [format "%-24s %.1f" cell_area_um2 $standard]
  puts $report [format "%-24s %.1f" macro_area_um2 $macro]
  puts $report [format "%-24s %.1f" core_area_um2 $core]
  puts $report [format "%-24s %.1f" utilization_pct [expr {100.0 * ($standard + $macro) / $core}]]
  if {[llength [all_clocks]] > 0} {
    puts $report [format "%-24s %.1f" setup_wns_ps [worst_slack -max]]
    puts $report [format "%-24s %.1f" setup_tns_ps [total_negative_slack -max]]
  }
  close $report

  set report [open $path]
  puts [read $report]
  close $report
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
