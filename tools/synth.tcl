# -----------------------------------------------------------------------------
# synth.tcl  Synthesis of one level to ASAP7 cells
# -----------------------------------------------------------------------------

set top        $::env(LEVEL)
set result_dir $::env(SYNTH_DIR)
file mkdir $result_dir
set_thread_count $::env(THREADS)

# ---------------------------------------------------------------- libraries

# Standard cells first, since the first library sets the units.
foreach library $::env(CELL_LIBS) {
  read_liberty $library
}
foreach library $::env(MACRO_LIBS) {
  read_liberty $library
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}

# ---------------------------------------------------------------- cells

# Scan flops come in after the floorplan, so only flops with a scan twin
# (DFFHQNx1 to x3 for SDFHx1 to x3) may be chosen.
set_dont_use $::env(DONT_USE_CELLS)

# The leakier twin of a cell counts as larger by this share. The SLVT share
# that results goes to threshold.txt, and the floorplan check holds it to 35%.
set_layout_estimate -figures [list leak_price $::env(SLVT_PRICE)]

# ---------------------------------------------------------------- design

set rtl_options [list -top $top]
foreach box $::env(BLACK_BOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)

# Registers stay as written, so that sign-off's RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# ---------------------------------------------------------------- build

# The inner stages guide the equivalence check of the netlist and of its
# layout, and do not change the netlist.
set stage_dir $result_dir/stages
file delete -force $stage_dir
synthesize -effort $::env(SYNTH_EFFORT) -stages $stage_dir

report_results
report_results                > $result_dir/results.txt
report_cell_usage -flat       > $result_dir/cells.txt
report_checks -path_count 20  > $result_dir/paths.txt
write_netlist $result_dir/$top.v

# ---------------------------------------------------------------- threshold mix

set counts [dict create L 0 R 0 SL 0]
set total 0
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> flavour]} {
    dict incr counts $flavour
    incr total
  }
}
set report [open $result_dir/threshold.txt w]
dict for {flavour count} $counts {
  puts $report [format "%-4s %7d  %5.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
}
close $report
