# -----------------------------------------------------------------------------
# detail_place.tcl  Detailed placement of the top
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/winslow_iq/setup.tcl

open_stage place
read_sdc $::env(SDC_FILE)
set_kit_rules

# ---------------------------------------------------------------- electrical repair

# The scan chains were stitched after global placement, so slew, load and
# fanout are repaired again, scan_en's tree included.
share_memory_ties $plan(memory_tie_loads)
estimate_parasitics -placement
repair_design

# ---------------------------------------------------------------- port buffers

# Every switching input meets a buffer of its own. Repair buffers the inputs
# whose paths it times and leaves those that only a bound constrains, such as
# the register port's asynchronous inputs and the reset, and later repairs
# take out a buffer that gains no slack, so these and the buffers that repair
# put at a port already are kept by dont_touch.
proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"
      || [$bterm getName] in {clk tck}} {
    continue
  }
  set logic [lmap iterm [$net getITerms] {expr {![is_buffer [$iterm getInst]] ? $iterm : [continue]}}]
  if {[llength $logic] > 0} {
    insert_buffer -buffer_cell $plan(port_buffer) -net [$net getName] -buffer_name port_buffer -net_name port_net
    lappend port_buffers [[lindex [[$bterm getNet] getITerms] 0] getInst]
  } else {
    lappend port_buffers {*}[lmap iterm [$net getITerms] {$iterm getInst}]
  }
}
foreach inst $port_buffers {
  set_dont_touch [get_cells [$inst getName]]
}
puts "detail_place: [llength $port_buffers] input port buffers"

# ---------------------------------------------------------------- legalization

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $::env(BUILD_DIR)/reports/detail_place_paths.txt
report_stage
save_stage
