# -----------------------------------------------------------------------------
# own_cells_top_table_missing.tcl  Top's breakdown without a group table
# -----------------------------------------------------------------------------
# fails power/own_cells_winslow_iq
# says no table

set table(winslow_iq) $out_dir/no_breakdown/groups.tsv
