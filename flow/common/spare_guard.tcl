# -----------------------------------------------------------------------------
# spare_guard.tcl  The stages' spare check on a saved database
# -----------------------------------------------------------------------------

# Each stage runs check_spares before it saves. This runs it alone on a
# database, with a case's edit first where FAULT names one.
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl

read_db $::env(DESIGN)
if {[info exists ::env(FAULT)]} {
  source $::env(FAULT)
}
if {[catch check_spares message]} {
  puts "FAIL  spares/guard  $message"
  puts "0 passed, 1 failed"
  exit 1
}
puts "pass  spares/guard  every spare cell in place"
puts "1 passed, 0 failed"
