# -----------------------------------------------------------------------------
# own_cells_top_over_limit.tcl  Top's own cells half a milliwatt over the limit
# -----------------------------------------------------------------------------
# fails power/own_cells_winslow_iq
# says 0.500 mW over the limit

# Every group of standard cells is scaled alike, so that the groups still add
# up to the standard cells' line.
set file [open $table(winslow_iq)]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set head [split [lindex $lines 0] "\t"]
set group_column [lsearch -exact $head group]
set total_column [lsearch -exact $head total_mw]
foreach line $lines {
  set fields [split $line "\t"]
  if {[lindex $fields $group_column] eq "standard cells"} {
    set scale [expr {($limit(winslow_iq) + 0.5) / [lindex $fields $total_column]}]
  }
}

set copy [open $out_dir/top_over_limit.tsv w]
foreach line $lines {
  set fields [split $line "\t"]
  if {[lindex $fields $group_column] in [list {*}$groups {standard cells}]} {
    lset fields $total_column [format %.4f [expr {$scale * [lindex $fields $total_column]}]]
  }
  puts $copy [join $fields "\t"]
}
close $copy
set table(winslow_iq) $out_dir/top_over_limit.tsv
