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

  # ---------------------------------------------------------------- clock arrivals

  # The port budgets count from the mean arrival at each level's registers,
  # so the partitions' means must lie within 30 ps of the top's, and the
  # top's own registers within 30 ps of each other. Arrivals are nominal, at
  # the slow corner, and taken last since the derates go.
  if {$mode ne "func"} {
    return
  }
  if {!$trees} {
    judge flat/clock/top_skew 0 "no clock tree at both levels; $context"
    judge flat/clock/balance 0 "no clock tree at both levels; $context"
    return
  }
  set clock_limit 30.0
  unset_timing_derate
  array set arrivals {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    set name [get_full_name $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeregfile* $cell]} {
      set group sram
    } elseif {[regexp {^(u_cluster[0-3])/} $name -> cluster]} {
      set group $cluster
    } else {
      set group top
    }
    lappend arrivals($group) $arrival
  }
  foreach group [concat top $clusters] {
    if {![info exists arrivals($group)]} {
      judge flat/clock/balance 0 "no register clock arrival in $group; $context"
      return
    }
    set list $arrivals($group)
    set mean($group) [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
    set low($group)  [tcl::mathfunc::min {*}$list]
    set high($group) [tcl::mathfunc::max {*}$list]
  }
  set skew [expr {$high(top) - $low(top)}]
  judge flat/clock/top_skew [expr {$skew <= $clock_limit}] \
    [format "%s over %d of the top's registers, %.1f to %.1f ps (limit %.0f); %s" \
      [ns $skew] [llength $arrivals(top)] $low(top) $high(top) $clock_limit $context]
  set worst 0.0
  set detail {}
  foreach cluster $clusters {
    set offset [expr {$mean($cluster) - $mean(top)}]
    lappend detail [format "%s %+.1f (%.1f to %.1f)" $cluster $offset $low($cluster) $high($cluster)]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  judge flat/clock/balance [expr {abs($worst) <= $clock_limit}] \
    [format "partition register means against the top's %.1f ps: %s (limit %.0f); %s" \
      $mean(top) [join $detail ", "] $clock_limit $context]
  if {[info exists arrivals(sram)]} {
    puts [format "note  flat/clock/sram  %d SRAM clock pins of the top from %.1f to %.1f ps" \
      [llength $arrivals(sram)] [tcl::mathfunc::min {*}$arrivals(sram)] [tcl::mathfunc::max {*}$arrivals(sram)]]
  }
}
