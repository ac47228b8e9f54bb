# -----------------------------------------------------------------------------
# level_view.tcl  Netlist and estimated parasitics of one level
# -----------------------------------------------------------------------------

source $::env(CHECK_DIR)/common.tcl

run_check view {
  read_libraries slow
  read_db $::env(DESIGN)
  source $::env(PLATFORM_DIR)/setRC.tcl

  # A level without extracted parasitics is timed on its placement estimates.
  estimate_parasitics -placement -spef_file $::env(VIEW_SPEF)
  write_verilog $::env(VIEW_NETLIST)
  judge view/$::env(LEVEL) [file exists $::env(VIEW_SPEF)] \
    "netlist and placement estimates of stage $::env(STAGE)"
}
