# -----------------------------------------------------------------------------
# flat_timing.tcl  Timing of one mode across both levels at once
# -----------------------------------------------------------------------------

source $::env(CHECK_DIR)/common.tcl

set mode      $::env(MODE)
set corners   {slow fast}
set top       winslow_iq
set clusters  {u_cluster0 u_cluster1 u_cluster2 u_cluster3}

# Setup is judged at the slow corner and hold at both, as the specification
# times them, each against the 5 ps goal of release 3.0. Setup at the fast
# corner is printed only.
set judged(max) {slow}
set judged(min) {slow fast}
set bar 5.0

proc ns {ps} {
  return [format "%.1f ps" $ps]
}

# Earliest and latest arrival of a rising clk edge at a pin in one corner, as
# {early late}, or empty where none arrives
proc corner_arrival {pin corner {transitions {r f}}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  set early {}
  set late {}
  foreach line [split $text \n] {
    if {![string match "(clk ^)*" $line]} {
      continue
    }
    foreach {transition range} [lrange $line 2 end] {
      if {$transition in $transitions && [scan $range %f:%f low high] == 2} {
        lappend early $low
        lappend late $high
      }
    }
  }
  if {![llength $early]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# Mean clock arrival at each copy's rising-edge registers in one corner,
# each register midway between its early and late arrival, as the port
# budgets count it, as {cluster {mean registers}}. SRAMs and clock gates are
# no registers of the tree.
proc copy_clock_means {corner} {
  set sums {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {![regexp {^(u_cluster[0-3])/} [get_full_name $pin] -> cluster]} {
      continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeregfile* $master] || [string match ICG* $master]} {
      continue
    }
    set range [corner_arrival $pin $corner r]
    if {$range ne ""} {
      dict lappend sums $cluster [expr {([lindex $range 0] + [lindex $range 1]) / 2.0}]
    }
  }
  return [dict map {cluster values} $sums {list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]}]
}

# Cell inputs behind a partition pin, where its data arrives in the flat
# design, since a pin between the levels has no arrival of its own
proc pin_loads {pin} {
  set loads {}
  foreach load [get_pins -of_objects [get_nets [get_full_name $pin]]] {
    if {![get_property $load is_hierarchical] && [get_property $load direction] eq "input"} {
      lappend loads $load
    }
  }
  return $loads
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
      set line [format "WNS %s, TNS %s, bar %s; %s" [ns $wns] [ns $tns] [ns $bar] $context]
      if {$corner ni $judged($delay)} {
        puts "note  flat/$mode/$corner/$check  $line"
        continue
      }
      judge flat/$mode/$corner/$check [expr {$wns >= $bar}] $line
      report_checks -path_delay $delay -corner $corner -group_path_count 5 -format full_clock_expanded \
        > $::env(OUT_DIR)/${mode}_${corner}_${check}.txt

      # every endpoint below the bar, worst first
      set below [find_timing_paths -path_delay $delay -corner $corner -slack_max $bar \
                   -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
      foreach path $below {
        judge flat/$mode/$corner/$check/endpoint 0 [format "slack %s, %s -> %s" [ns [get_property $path slack]] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
  }

  # ---------------------------------------------------------------- paths between the levels

  # The ring's wrap-around link, the tag relay in both of its register
  # stages, and the group bus into each copy
  set crossings {
    ring      {u_cluster3/ring_out_* u_cluster0/ring_in_*}
    relay_in  {{u_cluster*/tag_valid* u_cluster*/tag_value*}}
    relay_out {u_cluster*/far_*}
  }
  foreach cluster $clusters {
    lappend crossings group_bus/$cluster [list $cluster/grp_*]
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
        judge flat/$mode/$corner/$check/$name [expr {$slack >= $bar}] \
          [format "slack %s, %s -> %s; %s" [ns $slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $context]
        report_checks {*}$through -path_delay $delay -corner $corner -format full_clock_expanded \
          > $::env(OUT_DIR)/${mode}_${corner}_${check}_[string map {/ _} $name].txt
      }
    }
  }

  # ---------------------------------------------------------------- group-bus arrivals

  # Each copy's group-bus pins, from the earliest arrival at the fast corner
  # to the latest at the slow one, counted from the copy's own mean register
  # clock arrival in that corner. The group-bus budgets are derived from
  # these figures.
  set buses    {grp_valid grp_slot_valid grp_take grp_uop}
  set steps    {20 40 60 80 100}
  set table    [open $::env(OUT_DIR)/group_arrivals.txt w]
  set listing  [open $::env(OUT_DIR)/group_pins.txt w]
  puts $table "# Group-bus arrivals at each partition copy, mode $mode, in ps after the copy's mean register"
  puts $table "# clock arrival in the corner. A pin's arrival is that at the first cell behind it. $context"
  puts $table "#"
  puts $table [format "# %-10s %-15s %-6s %9s %9s %5s  %-18s %-18s" copy bus corner earliest latest pins \
    "earliest at" "latest at"]
  puts $listing "# Arrival at each group-bus pin, mode $mode, in ps after the copy's mean register clock arrival"
  puts $listing [format "# %-10s %-20s %9s %9s %9s %9s" copy pin slow_min slow_max fast_min fast_max]
  set summary {}
  foreach corner $corners {
    set means($corner) [copy_clock_means $corner]
  }
  foreach cluster $clusters {
    foreach corner $corners {
      if {![dict exists $means($corner) $cluster]} {
        error "no register clock arrival in $cluster at the $corner corner"
      }
      lassign [dict get $means($corner) $cluster] copy_mean($corner) registers
      puts $table [format "# %-10s mean register clock arrival %s at the %s corner, %d registers" \
        $cluster [ns $copy_mean($corner)] $corner $registers]
    }
    array unset found
    foreach pin [get_pins $cluster/grp_*] {
      set port [lindex [split [get_full_name $pin] /] end]
      regexp {^[a-z_]+} $port bus
      if {$bus ni $buses} {
        error "group-bus pin $port of $cluster belongs to no known bus"
      }
      set loads [pin_loads $pin]
      if {![llength $loads]} {
        error "no cell behind $cluster/$port"
      }
      set figures {}
      foreach corner $corners {
        set early {}
        set late {}
        foreach load $loads {
          set range [corner_arrival $load $corner]
          if {$range eq ""} {
            error "no arrival at $cluster/$port at the $corner corner"
          }
          lappend early [lindex $range 0]
          lappend late  [lindex $range 1]
        }
        set first [expr {[tcl::mathfunc::min {*}$early] - $copy_mean($corner)}]
        set last  [expr {[tcl::mathfunc::max {*}$late] - $copy_mean($corner)}]
        lappend figures $first $last
        lappend found($bus,$corner) [list $first $last $port]
      }
      puts $listing [format "  %-10s %-20s %9.1f %9.1f %9.1f %9.1f" $cluster $port {*}$figures]
    }
    foreach bus $buses {
      foreach corner $corners {
        if {![info exists found($bus,$corner)]} {
          error "$cluster has no pin of $bus"
        }
        set earliest [lindex [lsort -real -index 0 $found($bus,$corner)] 0]
        set latest   [lindex [lsort -real -index 1 $found($bus,$corner)] end]
        puts $table [format "  %-10s %-15s %-6s %9.1f %9.1f %5d  %-18s %s" $cluster $bus $corner \
          [lindex $earliest 0] [lindex $latest 1] [llength $found($bus,$corner)] [lindex $earliest 2] [lindex $latest 2]]
      }
      set earliest [lindex [lsort -real -index 0 $found($bus,fast)] 0 0]
      set latest   [lindex [lsort -real -index 1 $found($bus,slow)] end 1]
      lappend summary [format "%s %s %+.1f to %+.1f" $cluster $bus $earliest $latest]
    }

    # early grp_uop bits at the fast corner
    set counts {}
    foreach step $steps {
      set count 0
      foreach entry $found(grp_uop,fast) {
        if {[lindex $entry 0] < $step} {
          incr count
        }
      }
      lappend counts "$count before $step"
    }
    set earliest [lindex [lsort -real -index 0 $found(grp_uop,fast)] 0]
    set line [format "%s grp_uop at the fast corner: earliest %s at %s; of %d bits %s ps" $cluster \
      [ns [lindex $earliest 0]] [lindex $earliest 2] [llength $found(grp_uop,fast)] [join $counts ", "]]
    puts $table "# $line"
    puts "note  flat/$mode/group_arrivals/$cluster  $line"
  }
  close $table
  close $listing
  puts "note  flat/$mode/group_arrivals  fast earliest to slow latest, ps from each copy's mean: [join $summary {; }]"
  puts "note  flat/$mode/group_arrivals  written to $::env(OUT_DIR)/group_arrivals.txt and group_pins.txt"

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
