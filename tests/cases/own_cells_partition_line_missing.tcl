# -----------------------------------------------------------------------------
# own_cells_partition_line_missing.tcl  Partition table without standard cells
# -----------------------------------------------------------------------------
# fails power/own_cells_wiq_cluster
# says no line 'standard cells'

set file [open $table(wiq_cluster)]
set text [read $file]
close $file
set copy [open $out_dir/partition_line_missing.tsv w]
puts -nonewline $copy [regsub -line {^standard cells\t.*\n} $text {}]
close $copy
set table(wiq_cluster) $out_dir/partition_line_missing.tsv
