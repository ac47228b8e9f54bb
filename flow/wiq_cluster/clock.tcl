# -----------------------------------------------------------------------------
# clock.tcl  Clock tree and repair at both corners of the cluster partition
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/wiq_cluster/setup.tcl

open_stage_corners detail_place $plan(repair_corners)
read_sdc $::env(SDC_FILE)
set_kit_rules
set_wire_rc -clock -layer $plan(clock_layer)

# ---------------------------------------------------------------- tree

# The SRAM clock pins sit behind the clock gates of their wrappers, whose
# clock pins are sinks of the register tree like every flop. Rules are
# given by hand below, since repair after a tree with the builder's own
# rules can stop on them.
clock_tree_synthesis \
  -root_buf   $plan(clock_root_buffer) \
  -buf_list   $plan(clock_buffers) \
  -apply_ndr  none \
  {*}[tree_options $plan(clock_max_skew)]

# Root nets run from the port through the tree's upper levels, down to the
# first net that reaches a sink.
proc clock_root_nets {port} {
  set roots {}
  set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set below {}
    set reaches_sink 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend below [$output getNet]
          }
        }
      } else {
        set reaches_sink 1
      }
    }
    if {!$reaches_sink} {
      lappend roots $net
      lappend queue {*}$below
    }
  }
  return $roots
}

create_ndr -name $plan(clock_root_rule) -width $plan(clock_root_widths) -spacing $plan(clock_root_spacing)
set root_nets [clock_root_nets $plan(clock_port)]
foreach net $root_nets {
  assign_ndr -ndr $plan(clock_root_rule) -net [$net getName]
}
puts "clock: [llength $root_nets] root nets under the rule $plan(clock_root_rule)"

# ---------------------------------------------------------------- constraints again

# Port budgets count from the mean arrival at the registers, which the
# constraints find only once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew > $::env(BUILD_DIR)/reports/clock_skew_before_repair.txt

# ---------------------------------------------------------------- repair

repair_design
repair_timing -setup -setup_margin $plan(setup_margin)
downsize_cells $plan(downsize_margin) $plan(downsize_slew) $plan(downsize_kept_ports)
repair_hold -hold_margin $plan(hold_margin)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_cts -out_file $::env(BUILD_DIR)/reports/clock_tree.txt
report_clock_skew > $::env(BUILD_DIR)/reports/clock_skew.txt
report_corner_paths $plan(repair_corners)
report_stage
save_stage
