# -----------------------------------------------------------------------------
# floorplan_halo_open.tcl  Placement blockage over one SRAM halo removed
# -----------------------------------------------------------------------------

odb::dbBlockage_destroy [lindex [[ord::get_db_block] getBlockages] 0]
