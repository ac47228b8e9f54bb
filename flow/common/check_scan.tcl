# -----------------------------------------------------------------------------
# check_scan.tcl  Scan chains traced in a level's database
# -----------------------------------------------------------------------------

set level $::env(LEVEL)
source $::env(FLOW_DIR)/$level/setup.tcl
source $::env(FLOW_DIR)/common/stitch.tcl
source $::env(FLOW_DIR)/common/trace_scan.tcl
read_db $::env(DESIGN)

# A test case edits the database to break one rule before the checks.
if {[info exists ::env(FAULT)]} {
  source $::env(FAULT)
}

set block [ord::get_db_block]

# ---------------------------------------------------------------- targets

# Figures of the block implementation specification, section Targets, and of
# the project's specification, section Scan
set target(chains)        24
set target(length_ratio)  1.05
set target(lockup)        DLL*
set target(clock_port)    clk
set target(enable_port)   scan_en
set target(enable_fanout) 64

set is_top [info exists plan(partition)]
if {!$is_top} {
  set plan(partition) {}
}

# Segment lengths and inversions, as the partition's view gives them
set segments {}
if {$is_top} {
  foreach segment [read_chain_view $::env(PARTITION_VIEW)] {
    dict set segments [lindex $segment 0] [lrange $segment 1 2]
  }
}

# ---------------------------------------------------------------- spare flops

# A spare flop is known by its clock, which a tie cell or a supply holds
# constant, not by its name. Once a change connects its clock it counts as a
# functional flop and must be on a chain.
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} {
      return $iterm
    }
  }
  return {}
}

proc tied_clock {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[$net getSigType] in {POWER GROUND}} {
    return 1
  }
  set source [source_of $iterm]
  return [expr {[lindex $source 0] eq "cell"
                && [string match TIE* [[[[ord::get_db_block] findInst [lindex $source 1]] getMaster] getName]]}]
}

set spares {}
set functional {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set clock [clock_input $inst]
  if {$clock eq ""} {
    continue
  }
  if {[tied_clock $clock]} {
    lappend spares [$inst getName]
  } elseif {[string match $plan(scan_master) [[$inst getMaster] getName]]} {
    lappend functional $inst
  }
}
puts "note  spares  [llength $spares] sequential cells with their clock tied off, left out of the chain checks\
  [lrange [lsort -dictionary [lmap name $spares {plain $name}]] 0 2]"

# ---------------------------------------------------------------- chains

set inputs  [port_bits $plan(scan_in_port)]
set outputs [port_bits $plan(scan_out_port)]
set expected [expr {$is_top ? $target(chains) : [llength $inputs]}]
judge chains/count [expr {[llength $inputs] == $expected && [llength $outputs] == $expected && $expected > 0}] \
  "[llength $inputs] scan inputs, [llength $outputs] scan outputs, $expected wanted"

set traced {}
set broken {}
for {set index 0} {$index < [llength $inputs]} {incr index} {
  lassign [trace_chain [lindex $inputs $index]] elements length inverting faults
  set last [lindex $elements end]
  if {[llength $faults] == 0 && $last ne [list port $plan(scan_out_port)\[$index\]]} {
    lappend faults "ends at $last"
  }
  if {[llength $faults] > 0} {
    lappend broken "chain $index: [join $faults {, }]"
  }
  lappend traced [list $index $elements $length $inverting]
}
judge chains/traced [expr {[llength $broken] == 0}] \
  "[expr {[llength $inputs] - [llength $broken]}] of [llength $inputs] chains run from scan_in to scan_out [lrange $broken 0 2]"

# ---------------------------------------------------------------- flops

set on_chain [dict create]
set twice {}
foreach chain $traced {
  foreach element [lindex $chain 1] {
    if {[lindex $element 0] eq "flop"} {
      if {[dict exists $on_chain [lindex $element 1]]} {
        lappend twice [lindex $element 1]
      }
      dict set on_chain [lindex $element 1] 1
    }
  }
}
set missing {}
set flop_count 0
foreach inst $functional {
  incr flop_count
  if {![dict exists $on_chain [$inst getName]]} {
    lappend missing [plain [$inst getName]]
  }
}
set spares_on_chain [lmap name $spares {expr {[dict exists $on_chain $name] ? [plain $name] : [continue]}}]
judge chains/flops [expr {[llength $missing] == 0 && [llength $twice] == 0 && [llength $spares_on_chain] == 0
                          && $flop_count > 0}] \
  "$flop_count functional scan flops, [llength $missing] on no chain [lrange $missing 0 2], [llength $twice] on two,\
   [llength $spares_on_chain] spares on a chain [lrange $spares_on_chain 0 2]"

# ---------------------------------------------------------------- lengths

# The top judges its chains, the partition its segments, each against its
# own mean.
set lengths [lmap chain $traced {lindex $chain 2}]
set total [tcl::mathop::+ 0 {*}$lengths]
set mean [expr {double($total) / max([llength $lengths], 1)}]
set longest [tcl::mathfunc::max 0 {*}$lengths]
judge chains/lengths [expr {$total > 0 && $longest <= $target(length_ratio) * $mean}] \
  [format "%d flops, mean %.1f, longest %d, limit %.1f, lengths %s" \
    $total $mean $longest [expr {$target(length_ratio) * $mean}] $lengths]

# ---------------------------------------------------------------- lockup latches

# Every step between a partition's segment and the top passes a latch that
# is open while the clock is low, clocked from the clock port without
# inversion.
set crossings 0
set bad_crossings {}
set bad_latches {}
foreach chain $traced {
  set elements [lindex $chain 1]
  for {set i 0} {$i < [llength $elements]} {incr i} {
    if {[lindex $elements $i 0] ne "segment"} {
      continue
    }
    foreach neighbour [list [expr {$i - 1}] [expr {$i + 1}]] {
      incr crossings
      set element [lindex $elements $neighbour]
      if {[lindex $element 0] ne "lockup"} {
        lappend bad_crossings "chain [lindex $chain 0] at [lindex $elements $i 1] next to '$element'"
        continue
      }
      set latch [$block findInst [lindex $element 1]]
      set clock [source_of [$latch findITerm $plan(lockup_clock_pin)]]
      if {![string match $target(lockup) [[$latch getMaster] getName]]
          || $clock ne [list port $target(clock_port) 0]} {
        lappend bad_latches "[lindex $element 1] ([[$latch getMaster] getName], clock from $clock)"
      }
    }
  }
}
set latches 0
foreach inst [$block getInsts] {
  if {[string match $target(lockup) [[$inst getMaster] getName]]} {
    incr latches
  }
}
judge lockups/crossings [expr {[llength $bad_crossings] == 0}] \
  "$crossings crossings between partition and top, [llength $bad_crossings] without a latch [lrange $bad_crossings 0 2]"
judge lockups/latches [expr {[llength $bad_latches] == 0 && $latches == $crossings}] \
  "$latches latches in the level, [llength $bad_latches] of the wrong kind or clock [lrange $bad_latches 0 2]"

# ---------------------------------------------------------------- synchronizers

# Neither a chain nor a partition's segment may end on a synchronizer's
# first stage.
set sync_ends {}
set first_stages 0
foreach inst $functional {
  incr first_stages [matches_any [$inst getName] $plan(sync_first_stages)]
}
foreach chain $traced {
  set elements [lindex $chain 1]
  for {set i 1} {$i < [llength $elements]} {incr i} {
    if {[lindex $elements $i 0] in {port lockup} && [lindex $elements [expr {$i - 1}] 0] eq "flop"
        && [matches_any [lindex $elements [expr {$i - 1}] 1] $plan(sync_first_stages)]} {
      lappend sync_ends "chain [lindex $chain 0] ends on [plain [lindex $elements [expr {$i - 1}] 1]]"
    }
  }
}
judge chains/synchronizers [expr {[llength $sync_ends] == 0}] \
  "$first_stages first stages on chains, [llength $sync_ends] at a chain's end [lrange $sync_ends 0 2]"

# ---------------------------------------------------------------- scan enable

# Every scan flop's enable comes from the scan enable port through
# repeaters alone, and the port's tree fans out to no more than the limit a
# net.
set enable_faults {}
foreach inst $functional {
  set enable [source_of [$inst findITerm SE]]
  if {$enable ne [list port $target(enable_port) 0]} {
    lappend enable_faults "[plain [$inst getName]] from $enable"
  }
}
judge scan_enable/reach [expr {[llength $enable_faults] == 0}] \
  "[llength $enable_faults] scan flops with another enable [lrange $enable_faults 0 2]"

set widest 0
set tree_nets 0
set queue [list [[$block findBTerm $target(enable_port)] getNet]]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  incr tree_nets
  set widest [expr {max($widest, [llength [$net getITerms]])}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [matches_any [[$inst getMaster] getName] $plan(repeaters)]} {
      set next [[output_iterm $inst] getNet]
      if {$next ne "NULL"} {
        lappend queue $next
      }
    }
  }
}
judge scan_enable/tree [expr {$widest <= $target(enable_fanout)}] \
  "$tree_nets nets, widest $widest loads, limit $target(enable_fanout)"

# ---------------------------------------------------------------- wire

# Straight-line length of the chains from cell to cell, for the run table
set wire 0.0
set longest_hop {0.0 {}}
foreach chain $traced {
  set points {}
  lappend points [bterm_centre [lindex $inputs [lindex $chain 0]]]
  foreach element [lindex $chain 1] {
    switch -- [lindex $element 0] {
      flop - lockup {
        lappend points [inst_centre [$block findInst [lindex $element 1]]]
      }
      segment {
        set inst [$block findInst [lindex $element 1]]
        lappend points [iterm_centre [$inst findITerm $plan(scan_in_port)\[[lindex $element 2]\]]] {}
        lappend points [iterm_centre [$inst findITerm $plan(scan_out_port)\[[lindex $element 2]\]]]
      }
      port {
        lappend points [bterm_centre [$block findBTerm [lindex $element 1]]]
      }
    }
  }
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    if {$from eq "" || $to eq ""} {
      continue
    }
    set hop [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    set wire [expr {$wire + $hop}]
    if {$hop > [lindex $longest_hop 0]} {
      set longest_hop [list $hop "chain [lindex $chain 0]"]
    }
  }
}
puts [format "note  wire  %.0f um from cell to cell, partition segments not counted, longest step %.0f um in %s" \
  $wire {*}$longest_hop]

# ---------------------------------------------------------------- hand-off view

# The chain view must tell the order that the database holds.
set view_chains {}
set view [open $::env(VIEW)]
set chain {}
while {[gets $view line] >= 0} {
  if {[regexp {^chain (\d+) \S+ \S+ length (\d+) inverting ([01])$} $line -> index length inverting]} {
    set chain [list $index {} $length $inverting]
  } elseif {$line eq "end"} {
    lappend view_chains $chain
  } elseif {[regexp {^  (\S+) (.*)$} $line -> kind rest]} {
    lset chain 1 [concat [lindex $chain 1] [list [list $kind {*}[split $rest " "]]]]
  }
}
close $view

set differ {}
foreach traced_chain $traced view_chain $view_chains {
  lassign $traced_chain index elements length inverting
  set elements [lmap element [lrange $elements 0 end-1] {
    if {[lindex $element 0] eq "segment"} {
      list segment [lindex $element 1] [lindex $element 2]
    } else {
      list [lindex $element 0] [plain [lindex $element 1]]
    }
  }]
  set listed [lmap element [lindex $view_chain 1] {
    lrange $element 0 [expr {[lindex $element 0] eq "segment" ? 2 : 1}]
  }]
  if {[lrange $view_chain 0 0] ne $index || [lindex $view_chain 2] != $length
      || [lindex $view_chain 3] != $inverting || $elements ne $listed} {
    lappend differ $index
    if {[info exists ::env(VERBOSE)]} {
      puts "traced [lrange $elements 0 2] length $length inverting $inverting"
      puts "listed [lrange $listed 0 2] [lrange $view_chain 2 3]"
    }
  }
}
judge view/order [expr {[llength $differ] == 0 && [llength $view_chains] == [llength $traced]}] \
  "[llength $view_chains] chains in [file tail $::env(VIEW)], [llength $differ] differ from the database [lrange $differ 0 4]"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
