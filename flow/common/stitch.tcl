# -----------------------------------------------------------------------------
# stitch.tcl  Scan chain stitching by placement
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/scan.tcl

# ================================================================ kit cells

# ASAP7's scan flop has only QN, so every flop inverts the scan bit.
set plan(scan_master)      SDFH*
set plan(scan_in_pin)      SI
set plan(flop_clock_pin)   CLK
set plan(inverting_output) QN
set plan(lockup_latch)     DLLx1_ASAP7_75t_R
set plan(lockup_data_pin)  D
set plan(lockup_clock_pin) CLK
set plan(port_buffer)      BUFx2_ASAP7_75t_R
set plan(buffers)          {BUF* HB*}
set plan(inverters)        {INV* CKINV*}
set plan(repeaters)        [concat $plan(buffers) $plan(inverters)]

# ================================================================ chain ports and rows

set plan(scan_in_port)     scan_in
set plan(scan_out_port)    scan_out
set plan(serpentine_rows)  1.0

# First stages of the two-flop synchronizers, whose second stage is found
# from the first stage's output
set plan(sync_first_stages) {*_sync.first_stage*}

# A unit is a list {x y flop ?flop?} in microns. A synchronizer's first stage
# and its second stage form one unit, so that a chain always runs from the
# first stage straight into the second and never ends on the first.

# ================================================================ queries

proc scan_flop_insts {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::plan(scan_master) [[$inst getMaster] getName]] && ![is_spare_flop $inst]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc bterm_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  error "[$inst getName] has no output pin"
}

# Bits of a port bus by index, such as scan_in[0] to scan_in[4]
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bit [$bterm getName]
    if {[string first $name\[ $bit] == 0 && [regexp {\[(\d+)\]$} $bit -> index]} {
      lappend bits [list $index $bterm]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Flops that a net reaches through buffers and inverters, on their data pins
proc flops_behind {net} {
  set flops {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match $::plan(scan_master) $master] && $pin eq "D"} {
        lappend flops $inst
      } elseif {[matches_any $master $::plan(repeaters)] && [[$iterm getMTerm] getIoType] eq "INPUT"} {
        set next [[output_iterm $inst] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      }
    }
  }
  return $flops
}

# Units of the scan flops, each synchronizer pair joined
proc scan_units {flops} {
  set pairs [dict create]
  set seconds [dict create]
  foreach inst $flops {
    if {[matches_any [$inst getName] $::plan(sync_first_stages)]} {
      set second [flops_behind [[output_iterm $inst] getNet]]
      if {[llength $second] != 1} {
        error "synchronizer stage [$inst getName] feeds [llength $second] flops"
      }
      dict set pairs [$inst getName] [[lindex $second 0] getName]
      dict set seconds [[lindex $second 0] getName] 1
    }
  }
  set units {}
  foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $seconds $name]} {
      continue
    }
    set unit [concat [inst_centre $inst] [list $name]]
    if {[dict exists $pairs $name]} {
      lappend unit [dict get $pairs $name]
    }
    lappend units $unit
  }
  return $units
}

proc unit_flops {units} {
  set count 0
  foreach unit $units {
    incr count [expr {[llength $unit] - 2}]
  }
  return $count
}

# ================================================================ ordering

# Cuts a sorted list of units into groups of the given flop counts. A pair
# that straddles a cut goes whole to the earlier group.
proc cut_units {units quotas} {
  set groups {}
  set group {}
  set filled 0
  set bound 0
  set rest $quotas
  set rest [lassign $rest quota]
  set bound $quota
  foreach unit $units {
    while {$filled >= $bound && [llength $rest] > 0} {
      lappend groups $group
      set group {}
      set rest [lassign $rest quota]
      incr bound $quota
    }
    lappend group $unit
    incr filled [expr {[llength $unit] - 2}]
  }
  lappend groups $group
  while {[llength $groups] < [llength $quotas]} {
    lappend groups {}
  }
  return $groups
}

# Rows across the direction of travel, each taken in the opposite sense to
# the one before. The pitch gives each row a few flops.
proc serpentine {units along forward} {
  if {[llength $units] == 0} {
    return {}
  }
  set axis   [expr {$along eq "x" ? 0 : 1}]
  set across [expr {1 - $axis}]
  set low  [lindex [lsort -real -index $axis $units] 0 $axis]
  set high [lindex [lsort -real -index $axis $units] end $axis]
  set side_low  [lindex [lsort -real -index $across $units] 0 $across]
  set side_high [lindex [lsort -real -index $across $units] end $across]
  set area  [expr {max($high - $low, 1.0) * max($side_high - $side_low, 1.0)}]
  set pitch [expr {max(sqrt($area / [llength $units]) * $::plan(serpentine_rows), $::plan(row_height))}]

  set rows [dict create]
  foreach unit $units {
    set row [expr {int(floor(([lindex $unit $axis] - $low) / $pitch))}]
    dict lappend rows $row $unit
  }
  set keys [lsort -integer [dict keys $rows]]
  if {$forward < 0} {
    set keys [lreverse $keys]
  }
  set order {}
  set sense increasing
  foreach key $keys {
    lappend order {*}[lsort -real -$sense -index $across [dict get $rows $key]]
    set sense [expr {$sense eq "increasing" ? "decreasing" : "increasing"}]
  }
  return $order
}

# A flop's clock-gate domain: the clock gate whose output is its clock net,
# or the clock net itself where no gate drives it. Stitching comes before
# the tree, so each gated flop still hangs on its gate's output.
proc clock_domain {name} {
  set net [[[ord::get_db_block] findInst $name] findITerm $::plan(flop_clock_pin)]
  set net [$net getNet]
  if {$net eq "NULL"} {
    error "$name has no clock net"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

# The units of an order regrouped by clock-gate domain. Each domain keeps its
# units in their order, and the domains follow one another by the mean place
# of their units in it. A scan hop between two domains joins branches that
# the tree balances only coarsely and pays for hold with delay cells. The
# top's chains take it, where it cut the scan chains' hold cells from 133 to
# 17 um2. The partition's do not: there it cut them from 50 to 5 um2, but its
# tree grew from 282 to 340 buffers and two levels, for no area in all.
proc group_by_domain {order} {
  set domains [dict create]
  set index 0
  foreach unit $order {
    dict lappend domains [clock_domain [lindex $unit 2]] [list $index $unit]
    incr index
  }
  set places {}
  dict for {domain members} $domains {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend places [list $domain [expr {double($sum) / [llength $members]}]]
  }
  set grouped {}
  foreach place [lsort -real -index 1 $places] {
    foreach member [dict get $domains [lindex $place 0]] {
      lappend grouped [lindex $member 1]
    }
  }
  return $grouped
}

# Greedy path from a point, always to the nearest unit left
proc nearest_path {units x y} {
  set order {}
  while {[llength $units] > 0} {
    set best 0
    set best_distance Inf
    set i 0
    foreach unit $units {
      set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
      if {$distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
      incr i
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend order $unit
    lassign $unit x y
  }
  return $order
}

# Balanced lengths: count split into parts that differ by one at most
proc balanced {count parts} {
  set lengths {}
  for {set i 0} {$i < $parts} {incr i} {
    lappend lengths [expr {$count / $parts + ($i < $count % $parts)}]
  }
  return $lengths
}

proc units_sorted_by_distance {units x y} {
  return [lsort -real -index end [lmap unit $units \
    {list {*}$unit [expr {hypot([lindex $unit 0] - $x, [lindex $unit 1] - $y)}]}]]
}

proc drop_last {units} {
  return [lmap unit $units {lrange $unit 0 end-1}]
}

# ================================================================ wiring

set ::scan_net_count 0

proc new_scan_net {} {
  set block [ord::get_db_block]
  while {[$block findNet scan_chain_net_$::scan_net_count] ne "NULL"} {
    incr ::scan_net_count
  }
  set net [odb::dbNet_create $block scan_chain_net_$::scan_net_count]
  incr ::scan_net_count
  return $net
}

# Net that a cell's output drives, made where the output was left open
proc driven_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_scan_net]
    $iterm connect $net
  }
  return $net
}

proc reconnect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc place_cell {master_name name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Cells that drove a constant into a scan pin before stitching, and are left
# without a load, go with their nets.
proc remove_dead_drivers {nets} {
  foreach net [lsort -unique $nets] {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    foreach inst $drivers {
      set inputs [lmap iterm [$inst getITerms] {
        expr {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
      odb::dbInst_destroy $inst
      remove_dead_drivers $inputs
    }
    if {[$net getBlock] ne "NULL" && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# Joins the scan data on net to an output port. A buffer that drove the
# port from a constant is kept as the port's driver; otherwise one is added.
proc end_at_port {bterm net x y name} {
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $port_net
  }
  set released {}
  set buffer {}
  foreach iterm [$port_net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {$buffer eq "" && [matches_any [[$inst getMaster] getName] $::plan(buffers)]} {
      set buffer $inst
    } else {
      $iterm disconnect
      lappend released [$iterm getNet] $port_net
      set inputs [lmap pin [$inst getITerms] {expr {[$pin getNet] ne "NULL" ? [$pin getNet] : [continue]}}]
      odb::dbInst_destroy $inst
      lappend released {*}$inputs
    }
  }
  if {$buffer eq ""} {
    set buffer [place_cell $::plan(port_buffer) $name $x $y]
    reconnect [output_iterm $buffer] $port_net
  }
  foreach iterm [$buffer getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      if {[$iterm getNet] ne "NULL"} {
        lappend released [$iterm getNet]
      }
      reconnect $iterm $net
    }
  }
  return [lmap released_net $released {expr {$released_net ne "NULL" && $released_net ne $port_net ? $released_net : [continue]}}]
}

# Net of an input port, made where the port reads nothing yet
proc port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# Lockup latch next to a partition pin, just outside the partition's halo.
# It is open while the clock is low, so the scan bit launched at a rising edge
# holds until the next falling edge, half a period past either clock tree's
# capture edge.
proc lockup_beside {name iterm clock_net} {
  lassign [iterm_centre $iterm] x y
  set box [[$iterm getInst] getBBox]
  set step [expr {$::plan(halo) + 2 * $::plan(row_height)}]
  set edges [list \
    [expr {abs($y - [microns [$box yMax]])}] 0 $step \
    [expr {abs($y - [microns [$box yMin]])}] 0 -$step \
    [expr {abs($x - [microns [$box xMax]])}] $step 0 \
    [expr {abs($x - [microns [$box xMin]])}] -$step 0]
  lassign [lsort -real -stride 3 -index 0 $edges] -> dx dy
  set latch [place_cell $::plan(lockup_latch) $name [expr {$x + $dx}] [expr {$y + $dy}]]
  [$latch findITerm $::plan(lockup_clock_pin)] connect $clock_net
  return $latch
}

# ================================================================ chains

# A chain is {index elements}; an element is {flop NAME}, {lockup NAME} or
# {segment INSTANCE INDEX LENGTH INVERTING}. Returns the nets left without a
# load, whose constant drivers are removed once every chain is stitched.
proc stitch_chain {index elements in_bterm out_bterm} {
  set block [ord::get_db_block]
  set net [port_net $in_bterm]
  set released {}
  lassign [bterm_centre $out_bterm] x y
  foreach element $elements {
    lassign $element kind name
    switch -- $kind {
      flop {
        set inst [$block findInst $name]
        set scan_pin [$inst findITerm $::plan(scan_in_pin)]
        if {[$scan_pin getNet] ne "NULL"} {
          lappend released [$scan_pin getNet]
        }
        reconnect $scan_pin $net
        set net [driven_net [output_iterm $inst]]
        lassign [inst_centre $inst] x y
      }
      lockup {
        set latch [$block findInst $name]
        [$latch findITerm $::plan(lockup_data_pin)] connect $net
        set net [new_scan_net]
        [output_iterm $latch] connect $net
        lassign [inst_centre $latch] x y
      }
      segment {
        lassign $element -> partition chain
        set inst [$block findInst $partition]
        set pin_in [$inst findITerm $::plan(scan_in_port)\[$chain\]]
        set pin_out [$inst findITerm $::plan(scan_out_port)\[$chain\]]
        if {[$pin_in getNet] ne "NULL"} {
          lappend released [$pin_in getNet]
        }
        reconnect $pin_in $net
        set net [driven_net $pin_out]
        lassign [iterm_centre $pin_out] x y
      }
    }
  }
  lappend released {*}[end_at_port $out_bterm $net $x $y scan_out_buffer_$index]
  return $released
}

# Scan inputs that were left on their own outputs before stitching still
# form loops of one flop; each must now be on a chain.
proc check_stitched {chains} {
  set on_chain [dict create]
  foreach chain $chains {
    foreach element [lindex $chain 1] {
      if {[lindex $element 0] eq "flop"} {
        if {[dict exists $on_chain [lindex $element 1]]} {
          error "[lindex $element 1] is on two chains"
        }
        dict set on_chain [lindex $element 1] 1
      }
    }
  }
  set missing {}
  foreach inst [scan_flop_insts] {
    if {![dict exists $on_chain [$inst getName]]} {
      lappend missing [$inst getName]
    }
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] scan flops on no chain: [lrange $missing 0 4]"
  }
}

# ================================================================ hand-off view

proc flop_inverts {name} {
  set inst [[ord::get_db_block] findInst $name]
  return [expr {[[[output_iterm $inst] getMTerm] getName] eq $::plan(inverting_output)}]
}

proc chain_figures {elements} {
  set length 0
  set inverting 0
  foreach element $elements {
    switch -- [lindex $element 0] {
      flop {
        incr length
        set inverting [expr {$inverting ^ [flop_inverts [lindex $element 1]]}]
      }
      segment {
        incr length [lindex $element 3]
        set inverting [expr {$inverting ^ [lindex $element 4]}]
      }
    }
  }
  return [list $length $inverting]
}

# One line a chain, then one line an element in shift order from the scan
# input. Lengths count flops; inverting is 1 where the scan output shows the
# complement of the bit shifted in.
proc write_chain_view {path chains} {
  set view [open $path w]
  puts $view "# Scan chains of [[ord::get_db_block] getName], stitched after global placement"
  puts $view "# chain INDEX IN OUT length LENGTH inverting 0|1, then flop, lockup or segment lines"
  foreach chain $chains {
    lassign $chain index elements
    lassign [chain_figures $elements] length inverting
    puts $view [format "chain %d %s\[%d\] %s\[%d\] length %d inverting %d" \
      $index $::plan(scan_in_port) $index $::plan(scan_out_port) $index $length $inverting]
    foreach element $elements {
      puts $view "  [lindex $element 0] [string map {\\ {}} [join [lrange $element 1 end]]]"
    }
    puts $view "end"
  }
  close $view
}

proc read_chain_view {path} {
  if {![file exists $path]} {
    error "no chain view $path"
  }
  set view [open $path]
  set chains {}
  while {[gets $view line] >= 0} {
    if {[regexp {^chain (\d+) \S+ \S+ length (\d+) inverting ([01])$} $line -> index length inverting]} {
      lappend chains [list $index $length $inverting]
    }
  }
  close $view
  if {[llength $chains] == 0} {
    error "no chain in $path"
  }
  return $chains
}

proc report_chains {chains} {
  set lengths {}
  foreach chain $chains {
    lappend lengths [lindex [chain_figures [lindex $chain 1]] 0]
  }
  set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
  puts [format "scan: %d chains, %d flops, lengths %d to %d, mean %.1f" [llength $chains] \
    [tcl::mathop::+ {*}$lengths] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $mean]
}
