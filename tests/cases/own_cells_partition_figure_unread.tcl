# -----------------------------------------------------------------------------
# own_cells_partition_figure_unread.tcl  Partition registers with no figure
# -----------------------------------------------------------------------------
# fails power/own_cells_wiq_cluster
# says 'registers' in

set file [open $table(wiq_cluster)]
set text [read $file]
close $file
set copy [open $out_dir/partition_figure_unread.tsv w]
puts -nonewline $copy [regsub -line {^(registers(\t[^\t]*){4})\t[^\t]*} $text "\\1\t-"]
close $copy
set table(wiq_cluster) $out_dir/partition_figure_unread.tsv
