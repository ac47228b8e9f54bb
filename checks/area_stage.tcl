# -----------------------------------------------------------------------------
# area_stage.tcl  Kind and net class of every cell of a stage
# -----------------------------------------------------------------------------

source $::env(CHECK_DIR)/common.tcl

set level     $::env(LEVEL)
set stage     $::env(STAGE)
set out_dir   $::env(OUT_DIR)
set top       winslow_iq

# ---------------------------------------------------------------- names

# Names that the flow's steps give the cells they add, tried in order after
# the spare cells, each with its kind and detail. Tie cells are known by
# their master, since the tie repair names its copies after their loads.
set plan(names) {
  scan_lockup_* lockup  lockup_latch
  hold*         hold    hold_buffer
  port_buffer*  port    port_buffer
  clkbuf_*      clock   tree_buffer
  clock_trunk_* clock   trunk_buffer
  clock_leaf_*  clock   trunk_buffer
  clock_delay*  clock   delay_buffer
  rebuffer*     repair  rebuffer
  load_slew*    repair  load_slew
  max_length*   repair  max_length
  max_cap*      repair  max_cap
  remap*        remap   rebuilt_gate
}
set plan(spares)      spare_*
set plan(repeaters)   {BUF* HB* INV* CKINV*}
set plan(buffers)     {BUF* HB*}
set plan(ties)        {TIEHI* TIELO*}
set plan(clock_ports) {clk tck}
set plan(memories)    fakeregfile_*
set plan(lockup_pin)  CLK
set plan(map_unit)    u_steer.u_map
set plan(corridor)    u_cluster3
set plan(top_trees)   20

# ---------------------------------------------------------------- masters

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc physical_group {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  foreach {pattern group} {TAPCELL* tap FILLER* fill DECAP* decap} {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  if {![is_logic_cell $master]} {
    return fill
  }
  return logic
}

# Function of a cell of the synthesized netlist, for its detail
proc logic_detail {master_name} {
  foreach {pattern detail} {SDF* flop DFF* flop DLL* latch ICG* clock_gate BUF* buffer HB* buffer
                            INV* inverter CKINV* inverter TIE* tie} {
    if {[string match $pattern $master_name]} {
      return $detail
    }
  }
  return gate
}

# Synthesis names its cells _N_ or after their registers' hierarchy.
proc is_synthesis_name {name} {
  return [expr {[regexp {^_[0-9]+_$} $name] || [string first . $name] >= 0 || [string first \$ $name] >= 0}]
}

proc kind_by_name {inst} {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match $::plan(spares) $name]} {
    return {spare spare}
  }
  if {[matches_any $master $::plan(ties)]} {
    return {tie tie_cell}
  }
  foreach {pattern kind detail} $::plan(names) {
    if {[string match $pattern $name]} {
      return [list $kind $detail]
    }
  }
  if {[is_synthesis_name $name]} {
    return [list logic [logic_detail $master]]
  }
  return {}
}

# ---------------------------------------------------------------- connections

proc input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc output_iterms {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  foreach bterm [$net getBTerms] {
    incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
  }
  return $loads
}

# Driver of a net as {port NAME}, {pin INST PIN} or {none}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  return none
}

# A repeater tree runs from one driver that is no buffer through every
# buffer and every inverter that the flow added, and the root of a net is
# that driver.
proc passes {name} {
  return [dict exists $::through $name]
}

proc net_root {net} {
  set name [$net getName]
  if {[dict exists $::root_of $name]} {
    return [dict get $::root_of $name]
  }
  set driver [net_driver $net]
  if {[lindex $driver 0] eq "pin" && [passes [lindex $driver 1]]} {
    set input [dict get $::through [lindex $driver 1]]
    set root [expr {[$input getNet] eq "NULL" ? "none" : [net_root [$input getNet]]}]
  } else {
    set root $driver
  }
  dict set ::root_of $name $root
  return $root
}

proc root_name {root} {
  switch -- [lindex $root 0] {
    port    { return [lindex $root 1] }
    pin     { return [lindex $root 1]/[lindex $root 2] }
    default { return none }
  }
}

# A root that reaches a clock port through buffers and clock gates
proc is_clock_root {root} {
  set seen 0
  while {[incr seen] < 64} {
    switch -- [lindex $root 0] {
      port {
        return [expr {[lindex $root 1] in $::plan(clock_ports)}]
      }
      pin {
        set inst [$::block findInst [lindex $root 1]]
        set master [[$inst getMaster] getName]
        if {[string match INV* $master]} {
          # an inverter of the logic that clocks falling-edge registers
          set input [lindex [input_iterms $inst] 0]
          if {$input eq "" || [$input getNet] eq "NULL"} {
            return 0
          }
          set root [net_root [$input getNet]]
          continue
        }
        if {![string match ICG* $master]} {
          return 0
        }
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
          return 0
        }
        set root [net_root [$clock getNet]]
      }
      default {
        return 0
      }
    }
  }
  return 0
}

proc bus_prefix {name} {
  regsub {\[[0-9]+\]$} [string map {\\ {}} $name] {} prefix
  return $prefix
}

# ---------------------------------------------------------------- units

# A cell's unit is the first two module instances of its name. Synthesis
# names gates by number alone, so a gate, like every cell that the flow
# adds, takes the unit to which most of its loads lead (ahead) or from which
# most of its inputs come (behind).
proc unit_of_name {name} {
  set parts [split [string map {\\ {}} $name] .]
  set units [lsearch -all -inline -glob [lrange $parts 0 end-1] u_*]
  if {[llength $units] == 0} {
    return $::level
  }
  return [join [lrange $units 0 1] .]
}

proc named_unit {inst} {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    return [expr {[string match u_cluster* $name] ? $name : [unit_of_name $name]}]
  }
  set kind [lindex [kind_by_name $inst] 0]
  if {$kind eq "logic"} {
    return [expr {[regexp {^_[0-9]+_$} $name] ? "" : [unit_of_name $name]}]
  }
  if {$kind in {spare tie lockup}} {
    return $kind
  }
  return ""
}

proc majority {counts} {
  dict unset counts none
  set best none
  set most 0
  foreach unit [lsort [dict keys $counts]] {
    if {[dict get $counts $unit] > $most} {
      lassign [list $unit [dict get $counts $unit]] best most
    }
  }
  return $best
}

proc unit_ahead {inst} {
  set name [$inst getName]
  if {[dict exists $::ahead $name]} {
    return [dict get $::ahead $name]
  }
  set unit [named_unit $inst]
  if {$unit eq ""} {
    dict set ::ahead $name none
    set counts [dict create]
    foreach output [output_iterms $inst] {
      set net [$output getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        dict incr counts "port [bus_prefix [$bterm getName]]"
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          dict incr counts [unit_ahead [$iterm getInst]]
        }
      }
    }
    set unit [majority $counts]
  }
  dict set ::ahead $name $unit
  return $unit
}

proc unit_behind {inst} {
  set name [$inst getName]
  if {[dict exists $::behind $name]} {
    return [dict get $::behind $name]
  }
  set unit [named_unit $inst]
  if {$unit eq ""} {
    dict set ::behind $name none
    set counts [dict create]
    foreach input [input_iterms $inst] {
      set net [$input getNet]
      if {$net eq "NULL"} {
        continue
      }
      set driver [net_driver $net]
      switch -- [lindex $driver 0] {
        port { dict incr counts "port [bus_prefix [lindex $driver 1]]" }
        pin  { dict incr counts [unit_behind [$::block findInst [lindex $driver 1]]] }
      }
    }
    set unit [majority $counts]
  }
  dict set ::behind $name $unit
  return $unit
}

proc root_unit {root} {
  lassign $root type name pin
  switch -- $type {
    port {
      return "port [bus_prefix $name]"
    }
    pin {
      set inst [$::block findInst $name]
      if {[[$inst getMaster] isBlock]} {
        return "[named_unit $inst] [bus_prefix $pin]"
      }
      return [unit_behind $inst]
    }
  }
  return none
}

proc sink_unit {sink} {
  lassign $sink type name pin
  if {$type eq "port"} {
    return "port [bus_prefix $name]"
  }
  set inst [$::block findInst $name]
  if {[[$inst getMaster] isBlock]} {
    return "[named_unit $inst] [bus_prefix $pin]"
  }
  return [unit_ahead $inst]
}

# ---------------------------------------------------------------- wires

# Routed length of a net on each layer, along the centre lines of its paths
proc wire_lengths {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      if {$last ne ""} {
        lassign $point x y
        lassign $last last_x last_y
        dict incr lengths $layer [expr {abs($x - $last_x) + abs($y - $last_y)}]
      }
      set last $point
    } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    }
  }
  return $lengths
}

# ---------------------------------------------------------------- net classes

proc is_map_root {root} {
  set name [string map {\\ {}} [lindex $root 1]]
  return [expr {[lindex $root 0] eq "pin" && [string match "$::plan(map_unit).*" $name]}]
}

# First match: clock trees, the group bus (sinks on the partitions' grp_
# pins, or a grp_ port of the partition), trees from input ports, the
# corridor to u_cluster3 (any of its pins but the issue and clock pins), the
# SRAMs' read data, the cluster map's read ports (most sinks in its read
# logic), its write and update ports (from a map register, or most sinks
# leading to the map's registers), trees into output ports, and the rest.
proc tree_class {root sinks} {
  if {[is_clock_root $root]} {
    return clock
  }
  lassign $root type name pin
  if {$type eq "port"} {
    return [expr {[string match grp_* $name] ? "group_bus" : "ports"}]
  }
  set corridor [expr {$type eq "pin" && $name eq $::plan(corridor) && ![string match iss_* $pin]}]
  set read  0
  set write 0
  set port  0
  foreach sink $sinks {
    lassign $sink sink_type sink_name sink_pin
    if {$sink_type eq "port"} {
      incr port
      continue
    }
    if {[string match u_cluster* $sink_name] && [string match grp_* $sink_pin]} {
      return group_bus
    }
    if {$sink_name eq $::plan(corridor) && ![regexp {^(iss_|clk$)} $sink_pin]} {
      set corridor 1
    }
    incr read [dict exists $::map_read_logic $sink_name]
    incr write [expr {[unit_ahead [$::block findInst $sink_name]] eq $::plan(map_unit)}]
  }
  if {$corridor} {
    return corridor
  }
  if {$type eq "pin" && [string match $::plan(memories) [[[$::block findInst $name] getMaster] getName]]} {
    return sram_read
  }
  if {[llength $sinks] > 0 && 2 * $read > [llength $sinks]} {
    return map_read
  }
  if {[is_map_root $root] || ([llength $sinks] > 0 && 2 * $write > [llength $sinks])} {
    return map_write
  }
  return [expr {$port > 0 ? "ports" : "other"}]
}

# Scan inputs are the flops' SI pins, the partitions' scan_in pins, the
# lockup latches' data pins and the scan_out ports.
proc serves_scan_only {name} {
  if {[dict exists $::scan_only $name]} {
    return [dict get $::scan_only $name]
  }
  set only 1
  set loads 0
  set output [lindex [output_iterms [$::block findInst $name]] 0]
  set net [$output getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set load [[$iterm getInst] getName]
    set pin  [[$iterm getMTerm] getName]
    if {[passes $load]} {
      set only [expr {$only && [serves_scan_only $load]}]
    } elseif {!($pin eq "SI" || [string match scan_in* $pin]
                || ($pin eq "D" && [string match DLL* [[[$iterm getInst] getMaster] getName]]))} {
      set only 0
    }
  }
  foreach bterm [$net getBTerms] {
    incr loads
    set only [expr {$only && [string match scan_out* [$bterm getName]]}]
  }
  set only [expr {$only && $loads > 0}]
  dict set ::scan_only $name $only
  return $only
}

# ---------------------------------------------------------------- connections of each kind

# Repeaters drive a load from a driven input, clock cells sit on trees from
# a clock port, hold and repair buffers on data trees, port buffers beside a
# port, lockup latches take the clock and drive a scan input, spares take
# only tie nets and drive nothing, and tie cells drive a load.
proc mismatch {inst kind} {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  set inputs  [input_iterms $inst]
  set outputs [output_iterms $inst]
  switch -- $kind {
    repair - hold - port - clock {
      if {![matches_any $master $::plan(repeaters)] || [llength $inputs] != 1 || [llength $outputs] != 1} {
        return "not a repeater"
      }
      set in  [[lindex $inputs 0] getNet]
      set out [[lindex $outputs 0] getNet]
      if {$in eq "NULL" || [lindex [net_root $in] 0] eq "none"} {
        return "undriven input"
      }
      if {$out eq "NULL" || [net_loads $out] == 0} {
        return "drives nothing"
      }
      set clock [is_clock_root [net_root $in]]
      if {$kind eq "clock" && !$clock} {
        return "not on a clock tree"
      }
      if {$kind in {repair hold} && $clock} {
        return "on a clock tree"
      }
      if {$kind eq "port"} {
        set root [net_root $in]
        set at_port [expr {[lindex $root 0] eq "port"}]
        foreach sink $::tree_sinks([root_name $root]) {
          set at_port [expr {$at_port || [lindex $sink 0] eq "port"}]
        }
        if {!$at_port} {
          return "at no port"
        }
      }
    }
    lockup {
      set clock [$inst findITerm $::plan(lockup_pin)]
      if {![string match DLL* $master] || $clock eq "NULL" || [$clock getNet] eq "NULL"
          || ![is_clock_root [net_root [$clock getNet]]]} {
        return "latch without clock"
      }
      set output [[lindex $outputs 0] getNet]
      set scan 0
      foreach sink $::tree_sinks([root_name [net_root $output]]) {
        lassign $sink type sink_name pin
        if {$type eq "pin" ? ($pin eq "SI" || [string match scan_in* $pin]) : [string match scan_out* $sink_name]} {
          set scan 1
        }
      }
      if {!$scan} {
        return "drives no scan input"
      }
    }
    spare {
      foreach iterm $inputs {
        if {![net_is_tied [$iterm getNet]]} {
          return "input not tied"
        }
      }
      foreach iterm $outputs {
        if {[$iterm getNet] ne "NULL" && [net_loads [$iterm getNet]] > 0 && ![string match TIE* $master]} {
          return "output used"
        }
      }
    }
    tie {
      if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
        return "tie without net"
      }
    }
    remap {
      if {[matches_any $master {SDF* DFF* DLL* ICG*}] || [llength $outputs] == 0} {
        return "not a gate"
      }
    }
  }
  return ""
}

# A tie net is one that a tie cell drives or that nothing drives.
proc net_is_tied {net} {
  if {$net eq "NULL"} {
    return 1
  }
  set driver [net_driver $net]
  if {[lindex $driver 0] eq "pin"} {
    return [string match TIE* [[[$::block findInst [lindex $driver 1]] getMaster] getName]]
  }
  return [expr {$driver eq "none"}]
}

# ---------------------------------------------------------------- database

# The unit search recurses once a cell along the deepest path of logic.
interp recursionlimit {} 20000

run_check area_stage {
  file mkdir $out_dir
  if {$stage eq "synth"} {
    puts "area_stage: $level synthesized netlist $::env(NETLIST)"
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
      read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $level
  } else {
    puts "area_stage: $level at stage $stage ($::env(DESIGN))"
    read_db $::env(DESIGN)
  }

  if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
    puts "area_stage: test case $::env(FAULT)"
    source $::env(FAULT)
  }

  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # ---------------------------------------------------------------- kinds

  # Each cell takes the kind of its name and is held to the connections of
  # that kind below. A cell whose name no rule knows fails the check.
  set cells {}
  set unclassed {}
  set through [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set group  [physical_group $master]
    set kind   $group
    set detail [$master getName]
    if {$group eq "logic"} {
      set named [kind_by_name $inst]
      if {[llength $named] == 0} {
        lappend unclassed "[$inst getName] ([$master getName])"
        set named {unclassed unclassed}
      }
      lassign $named kind detail
      set inputs [input_iterms $inst]
      if {[matches_any [$master getName] $::plan(repeaters)] && [llength $inputs] == 1
          && ($kind in {repair hold port clock}
              || ($kind eq "logic" && [matches_any [$master getName] $::plan(buffers)]))} {
        dict set through [$inst getName] [lindex $inputs 0]
      }
    }
    lappend cells [list $inst $group $kind $detail]
  }

  # ---------------------------------------------------------------- trees

  set root_of   [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set root [net_root $net]
    set key  [root_name $root]
    if {![info exists tree_root($key)]} {
      set tree_root($key) $root
      set tree_repeaters($key) {}
      set tree_sinks($key) {}
    }
    lappend tree_nets($key) $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set name [[$iterm getInst] getName]
      if {[passes $name]} {
        lappend tree_repeaters($key) $name
      } else {
        lappend tree_sinks($key) [list pin $name [[$iterm getMTerm] getName]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend tree_sinks($key) [list port [$bterm getName]]
      }
    }
  }

  # Net class of each tree with a repeater. The map's read logic is every
  # gate that a map register's tree drives and whose loads lead elsewhere
  # than the map, and every gate whose tree mostly drives such gates.
  set ahead  [dict create]
  set behind [dict create]
  set map_read_logic [dict create]
  if {$level eq $top} {
    foreach key [array names tree_root] {
      if {[is_map_root $tree_root($key)]} {
        foreach sink $tree_sinks($key) {
          set inst [$block findInst [lindex $sink 1]]
          if {[lindex $sink 0] eq "pin" && [named_unit $inst] eq "" && [unit_ahead $inst] ne $plan(map_unit)} {
            dict set map_read_logic [lindex $sink 1] 1
          }
        }
      }
    }
    set decoders {}
    foreach key [array names tree_root] {
      set root $tree_root($key)
      if {[lindex $root 0] ne "pin" || [llength $tree_sinks($key)] == 0} {
        continue
      }
      set read 0
      foreach sink $tree_sinks($key) {
        incr read [dict exists $map_read_logic [lindex $sink 1]]
      }
      if {2 * $read > [llength $tree_sinks($key)]} {
        lappend decoders [lindex $root 1]
      }
    }
    foreach name $decoders {
      dict set map_read_logic $name 1
    }
  }

  # A repeater whose loads, through the repeaters after it, are all scan
  # inputs serves the chain alone and takes the class scan_chain.
  set class_of [dict create]
  set tree_of  [dict create]
  set scan_only [dict create]
  foreach key [array names tree_root] {
    if {[llength $tree_repeaters($key)] == 0} {
      continue
    }
    set tree_class($key) [tree_class $tree_root($key) $tree_sinks($key)]
    set tree_scan($key) 0
    set sink_counts [dict create]
    foreach sink $tree_sinks($key) {
      dict incr sink_counts [sink_unit $sink]
    }
    set tree_unit($key) [majority $sink_counts]
    if {[lindex $tree_root($key) 0] eq "port"} {
      set tree_unit($key) [root_unit $tree_root($key)]
    } elseif {$tree_class($key) eq "group_bus" && $level eq $top} {
      set pins [dict create]
      foreach sink $tree_sinks($key) {
        if {[string match grp_* [lindex $sink 2]]} {
          dict incr pins "partitions [bus_prefix [lindex $sink 2]]"
        }
      }
      set tree_unit($key) [majority $pins]
    }
    foreach name $tree_repeaters($key) {
      set class $tree_class($key)
      if {$class ne "clock" && [serves_scan_only $name]} {
        set class scan_chain
        incr tree_scan($key)
      }
      dict set class_of $name $class
      dict set tree_of $name $key
    }
  }

  # ---------------------------------------------------------------- cells

  set mismatched {}
  set tsv [open [file join $out_dir cells_$stage.tsv] w]
  puts $tsv "# Cells of $level at stage $stage, written by checks/area_stage.tcl"
  puts $tsv [join {name master area_um2 group kind detail class unit tree x_um y_um status hold_mark} \t]
  foreach cell $cells {
    lassign $cell inst group kind detail
    set name   [$inst getName]
    set master [$inst getMaster]
    set class  [expr {[dict exists $class_of $name] ? [dict get $class_of $name] : "-"}]
    set tree   [expr {[dict exists $tree_of $name] ? [dict get $tree_of $name] : "-"}]
    set unit   [expr {$tree ne "-" ? $tree_unit($tree) : "-"}]
    if {$group eq "logic" && $kind ne "unclassed"} {
      set reason [mismatch $inst $kind]
      if {$reason ne ""} {
        lappend mismatched "$name ($kind, [$master getName]): $reason"
      }
    }
    lassign [$inst getLocation] x y
    set mark [expr {[odb::dbBoolProperty_find $inst hold_buffer] ne "NULL"}]
    puts $tsv [join [list [string map {\\ {}} $name] [$master getName] [format %.6f [master_area $master]] \
      $group $kind $detail $class $unit [string map {\\ {}} $tree] [format %.3f [expr {double($x) / $dbu}]] \
      [format %.3f [expr {double($y) / $dbu}]] [$inst getPlacementStatus] $mark] \t]
  }
  close $tsv

  judge area/classes [expr {[llength $unclassed] == 0}] \
    [format "%d cells and physical cells, %d of no kind%s; stage %s" [llength $cells] [llength $unclassed] \
      [expr {[llength $unclassed] ? ": [join [lrange $unclassed 0 4] {, }]" : ""}] $stage]
  judge area/connections [expr {[llength $mismatched] == 0}] \
    [format "%d cells whose connections do not fit their kind%s; stage %s" [llength $mismatched] \
      [expr {[llength $mismatched] ? ": [join [lrange $mismatched 0 4] {; }]" : ""}] $stage]

  # ---------------------------------------------------------------- repeater trees

  # Every tree with a repeater, with its wires where the stage is routed.
  # The largest trees that are no clock trees get the units of their driver
  # and sinks.
  set routed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  set layers {}
  foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend layers [$layer getName]
    }
  }

  set sized {}
  foreach key [array names tree_class] {
    if {$tree_class($key) ne "clock"} {
      lappend sized [list $key [llength $tree_repeaters($key)]]
    }
  }
  set largest [lmap entry [lrange [lsort -integer -decreasing -index 1 [lsort -index 0 $sized]] 0 \
                                  [expr {$plan(top_trees) - 1}]] {lindex $entry 0}]

  set tsv [open [file join $out_dir trees_$stage.tsv] w]
  puts $tsv "# Repeater trees of $level at stage $stage, written by checks/area_stage.tcl"
  puts $tsv [join [concat {root class repeaters repair hold port clock netlist scan_chain repeater_area_um2 sinks nets
                            wire_um} [lmap layer $layers {format %s_um $layer}] {unit driver_unit sink_units}] \t]
  foreach key [lsort [array names tree_class]] {
    set counts [dict create repair 0 hold 0 port 0 clock 0 logic 0]
    set area 0.0
    foreach name $tree_repeaters($key) {
      set inst [$block findInst $name]
      dict incr counts [lindex [kind_by_name $inst] 0]
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }

    set lengths [dict create]
    set wire -
    if {$routed} {
      set wire 0
      foreach net $tree_nets($key) {
        dict for {layer length} [wire_lengths $net] {
          dict incr lengths $layer $length
          incr wire $length
        }
      }
      set wire [format %.3f [expr {double($wire) / $dbu}]]
    }
    set per_layer {}
    foreach layer $layers {
      if {!$routed} {
        lappend per_layer -
      } elseif {[dict exists $lengths $layer]} {
        lappend per_layer [format %.3f [expr {double([dict get $lengths $layer]) / $dbu}]]
      } else {
        lappend per_layer 0.000
      }
    }

    set driver_unit -
    set sink_units -
    if {$key in $largest} {
      set driver_unit [root_unit $tree_root($key)]
      set units [dict create]
      foreach sink $tree_sinks($key) {
        dict incr units [sink_unit $sink]
      }
      set ranked [lsort -integer -decreasing -stride 2 -index 1 $units]
      set sink_units [join [lmap {unit count} [lrange $ranked 0 15] {format "%s x%d" $unit $count}] ", "]
      if {[dict size $units] > 8} {
        append sink_units ", [expr {[dict size $units] - 8}] more units"
      }
    }

    puts $tsv [join [concat [list [string map {\\ {}} $key] $tree_class($key) [llength $tree_repeaters($key)]] \
      [lmap kind {repair hold port clock logic} {dict get $counts $kind}] \
      [list $tree_scan($key) [format %.6f $area] [llength $tree_sinks($key)] [llength $tree_nets($key)] $wire] \
      $per_layer [list $tree_unit($key) $driver_unit $sink_units]] \t]
  }
  close $tsv
  puts "area_stage: wrote [file join $out_dir cells_$stage.tsv] and trees_$stage.tsv"
}
