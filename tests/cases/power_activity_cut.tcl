# -----------------------------------------------------------------------------
# power_activity_cut.tcl  Activity file with one net's line cut short
# -----------------------------------------------------------------------------
# fails power/run

set source [open $::env(ACTIVITY)]
set text [read $source]
close $source
set cut [string first "(TC " $text]
set copy [open $out_dir/cut.saif w]
puts -nonewline $copy [string range $text 0 [expr {$cut - 1}]]
puts -nonewline $copy [string range $text [string first "\n" $text $cut] end]
close $copy
set ::env(ACTIVITY) $out_dir/cut.saif
