# -----------------------------------------------------------------------------
# picture.tcl  Image of a placed level from its DEF
# -----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The supply grid is dropped from this session's copy, so that the cells and
# macros show through.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}

# An overview drops the signal wires too and shows no layer above M1, so that
# partitions and SRAMs stand out.
set options {}
if {[info exists ::env(OVERVIEW)] && $::env(OVERVIEW)} {
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getName] ne "M1"} {
      lappend options -display_option [list Layers/[$layer getName] false]
    }
  }
}

# Cells smaller than a pixel are not drawn, so a row must take one at least,
# unless a small overview is asked for by its width in pixels.
set die [[ord::get_db_block] getDieArea]
set width_um [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
if {[info exists ::env(PIXELS)]} {
  set resolution [expr {$width_um / double($::env(PIXELS))}]
} else {
  set resolution [expr {min($width_um / 1600.0, 0.25)}]
}
save_image -resolution $resolution {*}$options $::env(IMAGE)
