# -----------------------------------------------------------------------------
# floorplan_spare_clusters_incomplete.tcl  High tie cell of every cluster removed
# -----------------------------------------------------------------------------

set case_fails spares/clusters

# With no complete cluster left, the distance fails as well.
dict for {index cells} [spare_clusters] {
  if {[dict exists $cells tiehi]} {
    [dict get $cells tiehi] setDoNotTouch 0
    odb::dbInst_destroy [dict get $cells tiehi]
  }
}
