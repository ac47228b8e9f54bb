# -----------------------------------------------------------------------------
# flat_timing.tcl  Timing of one mode across both levels at once
# -----------------------------------------------------------------------------

source $::env(CHECK_DIR)/common.tcl

set mode      $::env(MODE)
set corners   {slow fast}
set top       winslow_iq
set clusters  {u_cluster0 u_cluster1 u_cluster2 u_cluster3}

# Setup is judged at the slow corner and hold at both, as the specification
# times them. Setup at the fast corner is printed only.
set judged(max) {slow}
set judged(min) {slow fast}

proc ns {ps} {
  return [format "%.1f ps" $ps]
}

run_check flat {
  file mkdir $::env(OUT_DIR)
  puts "flat: mode $mode, $top $::env(TOP_STAGE) and wiq_cluster $::env(PARTITION_STAGE), $::env(PARASITICS)"

  read_libraries_corners $corners
  read_verilog $::env(PARTITION_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design $top

  # Clocks propagate only where both levels have a tree.
  set trees [expr {[stage_has_tree $::env(TOP_STAGE)] && [stage_has_tree $::env(PARTITION_STAGE)]}]
  if {$trees} {
    set ::clock_tree_built 1
  }
  read_sdc constraints/$top/$mode.sdc
  if {$trees} {
    set_propagated_clock [all_clocks]
    set clocks "propagated clocks"
  } else {
    set clocks "ideal clocks, no tree at both levels"
  }

  foreach corner $corners {
    read_spef -corner $corner $::env(TOP_SPEF)
    foreach cluster $clusters {
      read_spef -corner $corner -path $cluster $::env(PARTITION_SPEF)
    }
  }
  puts "flat: $clocks"

  if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
    puts "flat: test case $::env(FAULT)"
    source $::env(FAULT)
  }

  set context "$::env(PARASITICS), $clocks; stages $top $::env(TOP_STAGE), wiq_cluster $::env(PARTITION_STAGE)"

  # ---------------------------------------------------------------- whole design

  foreach delay {max min} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    foreach corner $corners {
      set wns [worst_slack -$delay -corner $corner]
      set tns [total_negative_slack -$delay -corner $corner]
      set line [format "WNS %s, TNS %s; %s" [ns $wns] [ns $tns] $context]
      if {$corner in $judged($delay)} {
        judge flat/$mode/$corner/$check [expr {$wns >= 0.0}] $line
      } else {
        puts "note  flat/$mode/$corner/$check  $line"
      }
      report_checks -path_delay $delay -corner $corner -group_path_count 5 -format full_clock_expanded \
        > $::env(OUT_DIR)/${mode}_${corner}_${check}.txt
    }
  }

  # ---------------------------------------------------------------- paths between the levels

  # The ring's wrap-around link, the tag relay in both of its register
  # stages, and the group bus into the partition farthest from steering
  set crossings {
    ring      {u_cluster3/ring_out_* u_cluster0/ring_in_*}
    relay_in  {{u_cluster*/tag_valid* u_cluster*/tag_value*}}
    relay_out {u_cluster*/far_*}
    group_bus {u_cluster3/grp_*}
  }
  foreach {name patterns} $crossings {
    set through {}
    foreach pattern $patterns {
      lappend through -through [get_pins $pattern]
    }
    foreach delay {max min} {
      set check [expr {$delay eq "max" ? "setup" : "hold"}]
      foreach corner $judged($delay) {
        set paths [find_timing_paths {*}$through -path_delay $delay -corner $corner]
        if {[llength $paths] == 0} {
          judge flat/$mode/$corner/$check/$name 0 "no path found; $context"
          continue
        }
        set path  [lindex $paths 0]
        set slack [get_property $path slack]
        judge flat/$mode/$corner/$check/$name [expr {$slack >= 0.0}] \
          [format "slack %s, %s -> %s; %s" [ns $slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $context]
        report_checks {*}$through -path_delay $delay -corner $corner -format full_clock_expanded \
          > $::env(OUT_DIR)/${mode}_${corner}_${check}_$name.txt
      }
    }
  }
}
