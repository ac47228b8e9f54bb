# -----------------------------------------------------------------------------
# ir_top_one_bump.tcl  Top fed from one bump a rail
# -----------------------------------------------------------------------------
# fails ir/VSS

set one_bump [open $out_dir/one_bump.txt w]
set taken {}
set bumps [open $::env(BUMPS)]
foreach line [split [read $bumps] "\n"] {
  if {[llength $line] == 4 && [lindex $line 0] ni $taken} {
    puts $one_bump $line
    lappend taken [lindex $line 0]
  }
}
close $bumps
close $one_bump
set ::env(BUMPS) $out_dir/one_bump.txt
