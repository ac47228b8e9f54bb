# -----------------------------------------------------------------------------
# common.tcl  Shared procedures of the project's own checks
# -----------------------------------------------------------------------------

set ::passed 0
set ::failed 0

# One line per target. A figure that could not be measured is a failure.
proc judge {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS  $name  $detail"
  } else {
    incr ::failed
    puts "FAIL  $name  $detail"
  }
}

proc summary {check} {
  puts "$check: $::passed passed, $::failed failed"
  if {$::failed > 0 || $::passed == 0} {
    exit 1
  }
  exit 0
}

# Any error ends the check as failed, with the reason on its last lines.
proc run_check {check body} {
  if {[catch {uplevel #0 $body} message] == 1} {
    puts "FAIL  $check/run  could not run: $message"
    incr ::failed
  }
  summary $check
}

proc read_libraries {corner} {
  foreach library $::env(LIBS_[string toupper $corner]) {
    read_liberty $library
  }
}

proc read_libraries_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach library $::env(LIBS_[string toupper $corner]) {
      read_liberty -corner $corner $library
    }
  }
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Taps, fill and decap hold no logic and are left out of cell counts.
proc is_logic_cell {master} {
  if {[$master isBlock] || [$master isFiller]} {
    return 0
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
    return 0
  }
  return [expr {![string match DECAP* [$master getName]] && ![string match TAPCELL* [$master getName]]}]
}

# A clock tree stands once the level's flow has passed its clock stage.
proc stage_has_tree {stage} {
  return [expr {$stage in {clock global_route route eco final}}]
}

# The floorplan keeps the core's area on the block, since the top's L-shaped
# core has no box that gives it.
proc core_area {} {
  set property [odb::dbDoubleProperty_find [ord::get_db_block] core_area_um2]
  if {$property eq "NULL"} {
    error "the database keeps no core_area_um2 figure"
  }
  return [$property getValue]
}
