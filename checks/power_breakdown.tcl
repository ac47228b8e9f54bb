# -----------------------------------------------------------------------------
# power_breakdown.tcl  Power of one level by group and unit
# -----------------------------------------------------------------------------

source $::env(CHECK_DIR)/common.tcl

set level     $::env(LEVEL)
set stage     $::env(STAGE)
set out_dir   $::env(OUT_DIR)
set scopes    $::env(SCOPES)
set partition wiq_cluster

# ---------------------------------------------------------------- units

# Each cell named by the RTL takes the unit of the instance path that its name
# begins with. The first pattern that matches wins, so a unit inside another
# stands before it. Cells of "other" name their content.
set unit_table(wiq_cluster) {
  u_input.*          {input register}    {}
  u_dispatch.*       dispatch            {}
  u_window.*         window              {}
  u_scoreboard.*     scoreboard          {}
  u_select.*         select              {}
  u_age.*            select              {}
  u_grant.*          select              {}
  u_issue.*          issue               {}
  u_mbist.*          BIST                {}
  reset_n$*          other               {reset register}
  spare_*            other               {spare cells}
}
set unit_table(winslow_iq) {
  u_queue.*              queue              {}
  u_steer.u_occupancy.*  occupancy          {}
  u_steer.*              {steering and map} {}
  u_tag_relay.*          {tag relay}        {}
  u_regport.*            {register port}    {}
  u_tap.*                {TAP and BIST}     {}
  u_mbist.*              {TAP and BIST}     {}
  u_start_sync.*         {TAP and BIST}     {}
  start_previous$*       {TAP and BIST}     {}
  bist_start$*           {TAP and BIST}     {}
  bist_done$*            {TAP and BIST}     {}
  u_reset_sync.*         other              {reset and flush registers}
  cluster_reset_n*       other              {reset and flush registers}
  cluster_flush*         other              {reset and flush registers}
  flush_q$*              other              {reset and flush registers}
  flush_delayed$*        other              {reset and flush registers}
  reset_delay*           other              {reset and flush registers}
  scan_lockup_*          other              {scan lockup latches}
  spare_*                other              {spare cells}
  u_cluster*             partitions         {}
}

# Order of the rows in the tables
set unit_order(wiq_cluster) {{input register} dispatch window scoreboard select issue BIST {clock tree}
                             {repair buffers, no unit} other}
set unit_order(winslow_iq)  {queue {steering and map} occupancy {tag relay} {register port} {TAP and BIST}
                             {group-bus repeaters} {clock tree} other partitions}
set group_order {{clock network} registers combinational macros}

# ---------------------------------------------------------------- cell kinds

# Kind of a master from its Liberty cell: block, clock_gate, sequential,
# buffer, inverter, logic, or none for the physical cells.
proc master_kind {master} {
  set name [$master getName]
  if {[info exists ::kind_of($name)]} {
    return $::kind_of($name)
  }
  set cell [lindex [get_lib_cells -quiet $name] 0]
  if {$cell eq ""} {
    set kind none
  } elseif {[$master isBlock]} {
    set kind block
  } elseif {[get_property $cell is_clock_gate]} {
    set kind clock_gate
  } elseif {[get_property $cell is_sequential]} {
    set kind sequential
  } elseif {[get_property $cell is_buffer]} {
    set kind buffer
  } elseif {[get_property $cell is_inverter]} {
    set kind inverter
  } else {
    set kind logic
  }
  set ::kind_of($name) $kind
  return $kind
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc bus_name {name} {
  regsub {\[[0-9]+\]$} [plain_name $name] {} bus
  return $bus
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Driver of a net: {inst INST}, {port NAME}, {pin INST MTERM} for a block's
# output, or {none}.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        return [list pin $inst [[$iterm getMTerm] getName]]
      }
      return [list inst $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  return none
}

# ---------------------------------------------------------------- clock network

# The clock network is every buffer, inverter and clock gate reached from a
# clock's source port through buffers, inverters and clock gates.
proc mark_clock_network {} {
  set block [ord::get_db_block]
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  if {[llength $nets] == 0} {
    error "no clock source port found"
  }
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[info exists ::clock_cell($name)]} {
          continue
        }
        if {[master_kind [$inst getMaster]] in {buffer inverter clock_gate}} {
          set ::clock_cell($name) 1
          lappend next {*}[output_nets $inst]
        }
      }
    }
    set nets $next
  }
}

# ---------------------------------------------------------------- units of cells

proc unit_by_name {name} {
  foreach {pattern unit content} $::unit_table($::level) {
    if {[string match $pattern [plain_name $name]]} {
      return [list $unit $content]
    }
  }
  return {}
}

# A buffer that the flow inserted carries no RTL name and is not one of the
# numbered cells of synthesis.
proc is_flow_buffer {inst} {
  set name [$inst getName]
  return [expr {[master_kind [$inst getMaster]] eq "buffer" && ![info exists ::named($name)]
                && ![info exists ::clock_cell($name)] && ![regexp {^_[0-9]+_$} $name]}]
}

# Loads of a cell, looking through the flow's buffers: {inst INST},
# {pin INST MTERM} on a block, or {port NAME}.
proc sinks {inst} {
  set result {}
  foreach net [output_nets $inst] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock]} {
        lappend result [list pin $load [[$iterm getMTerm] getName]]
      } elseif {[is_flow_buffer $load]} {
        lappend result {*}[buffer_sinks $load]
      } else {
        lappend result [list inst $load]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend result [list port [$bterm getName]]
      }
    }
  }
  return $result
}

proc buffer_sinks {buffer} {
  set name [$buffer getName]
  if {![info exists ::buffer_sinks($name)]} {
    set ::buffer_sinks($name) {}
    set ::buffer_sinks($name) [sinks $buffer]
  }
  return $::buffer_sinks($name)
}

# Unit with the most votes, the first by name among equals
proc majority {votes} {
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $votes]] 0]
}

# A cell of synthesis takes the unit that most of its loads have, through the
# flow's buffers and through other such cells. Macro pins and ports give no
# vote, so a cell that feeds only those takes the unit of its drivers later.
proc logic_unit {inst} {
  set name [$inst getName]
  if {[info exists ::unit_of($name)]} {
    return $::unit_of($name)
  }
  if {[info exists ::visiting($name)]} {
    return {}
  }
  set ::visiting($name) 1
  set votes [dict create]
  foreach sink [sinks $inst] {
    if {[lindex $sink 0] ne "inst"} {
      continue
    }
    set load [lindex $sink 1]
    set load_name [$load getName]
    if {[info exists ::named($load_name)]} {
      set vote $::named($load_name)
    } elseif {[info exists ::clock_cell($load_name)]} {
      set vote [list {clock tree} {}]
    } elseif {[info exists ::logic($load_name)]} {
      set vote [logic_unit $load]
    } else {
      continue
    }
    if {$vote ne {}} {
      dict incr votes $vote
    }
  }
  unset ::visiting($name)
  if {[dict size $votes] == 0} {
    return {}
  }
  set best [majority $votes]
  set ::unit_of($name) $best
  set ::rule_of($name) "logic by loads"
  return $best
}

# Unit of the cell or port that drives a net, through the flow's buffers
proc driver_unit {net} {
  set driver [net_driver $net]
  while {[lindex $driver 0] eq "inst" && [is_flow_buffer [lindex $driver 1]]} {
    set driver [net_driver [lindex [input_nets [lindex $driver 1]] 0]]
  }
  switch [lindex $driver 0] {
    inst {
      set name [[lindex $driver 1] getName]
      if {[info exists ::named($name)]} {
        return [list $::named($name) "[plain_name $name]"]
      }
      if {[info exists ::clock_cell($name)]} {
        return [list [list {clock tree} {}] $name]
      }
      if {[info exists ::unit_of($name)]} {
        return [list $::unit_of($name) $name]
      }
      return [list {} $name]
    }
    pin {
      set bus [bus_name [lindex $driver 2]]
      return [list [list other "buffers from partition outputs ($bus)"] "[[lindex $driver 1] getName]/$bus"]
    }
    port {
      set bus [bus_name [lindex $driver 1]]
      if {$::level eq $::partition} {
        return [list [list {repair buffers, no unit} "from input ports ($bus)"] $bus]
      }
      return [list [list other "buffers from input ports ($bus)"] $bus]
    }
  }
  return [list [list other undriven] none]
}

# At the top, a flow buffer whose tree reaches a partition's group-bus pin is
# a repeater of the group bus.
proc on_group_bus {buffer} {
  foreach sink [buffer_sinks $buffer] {
    if {[lindex $sink 0] eq "pin" && [string match grp_* [lindex $sink 2]]} {
      return 1
    }
  }
  return 0
}

proc classify {} {
  set block [ord::get_db_block]
  mark_clock_network

  # group and RTL names
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [master_kind $master]
    set name [$inst getName]
    if {$kind eq "none"} {
      incr ::physical_cells
      continue
    }
    lappend ::cell_list $inst
    if {$kind eq "block"} {
      set ::group_of($name) macros
    } elseif {[info exists ::clock_cell($name)]} {
      set ::group_of($name) {clock network}
    } elseif {$kind eq "sequential"} {
      set ::group_of($name) registers
    } else {
      set ::group_of($name) combinational
    }
    set by_name [unit_by_name $name]
    if {$by_name ne {}} {
      set ::named($name) $by_name
      set ::unit_of($name) $by_name
      set ::rule_of($name) "RTL name"
    } elseif {$::group_of($name) eq "macros"} {
      error "macro $name has no unit"
    } elseif {[regexp {[.$]} $name] || $kind in {sequential clock_gate}} {
      lappend ::unnamed_rtl $name
    }
  }

  # clock tree, flow buffers and the cells of synthesis
  set buffers {}
  foreach inst $::cell_list {
    set name [$inst getName]
    if {[info exists ::named($name)]} {
      continue
    }
    if {[info exists ::clock_cell($name)]} {
      set ::unit_of($name) [list {clock tree} {}]
      set ::rule_of($name) "clock network"
    } elseif {[is_flow_buffer $inst]} {
      lappend buffers $inst
    } else {
      set ::logic($name) 1
    }
  }
  foreach name [array names ::logic] {
    logic_unit [$block findInst $name]
  }

  # Cells whose loads have no unit take the unit of their drivers.
  set changed 1
  while {$changed} {
    set changed 0
    foreach name [array names ::logic] {
      if {[info exists ::unit_of($name)]} {
        continue
      }
      set votes [dict create]
      foreach net [input_nets [$block findInst $name]] {
        set vote [lindex [driver_unit $net] 0]
        if {$vote ne {}} {
          dict incr votes $vote
        }
      }
      if {[dict size $votes] > 0} {
        set ::unit_of($name) [majority $votes]
        set ::rule_of($name) "logic by drivers"
        set changed 1
      }
    }
  }
  foreach name [array names ::logic] {
    if {![info exists ::unit_of($name)]} {
      set ::unit_of($name) [list other {logic without a unit}]
      set ::rule_of($name) "no loads or drivers with a unit"
    }
  }

  foreach inst $buffers {
    set name [$inst getName]
    if {$::level ne $::partition && [on_group_bus $inst]} {
      set ::unit_of($name) [list {group-bus repeaters} {}]
      set ::rule_of($name) "buffer tree to a partition's grp_ pin"
      continue
    }
    lassign [driver_unit [lindex [input_nets $inst] 0]] unit driver
    if {$unit eq {}} {
      set unit [list other {logic without a unit}]
    }
    set ::unit_of($name) $unit
    set ::rule_of($name) "buffer tree from $driver"
  }
}

# ---------------------------------------------------------------- activity

# Net activities of the wanted scopes from the simulator's SAIF file. Each
# scope gets activity(SCOPE,NET) = {T0 T1 TX TC} in the file's time steps.
proc read_activity {path wanted} {
  if {![file readable $path]} {
    error "no activity file $path"
  }
  set units {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15}
  set header {^\((SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER)( .*)?\)$}
  set file [open $path]
  set stack {}
  set row 0
  set ::window_s 0.0
  set timescale 0.0
  while {[gets $file line] >= 0} {
    incr row
    set line [string trim $line]
    if {[regexp {^\((\S+)((?: \([A-Z0-9]+ [0-9]+\))+)\)$} $line -> name fields]} {
      if {[lindex $stack end] ne "NET"} {
        error "$path:$row: a net outside a NET section"
      }
      set scope [join [lrange $stack 0 end-1] /]
      if {$scope in $wanted} {
        set values [dict create TX 0]
        foreach {- key value} [regexp -all -inline {\(([A-Z0-9]+) ([0-9]+)\)} $fields] {
          dict set values $key $value
        }
        if {![dict exists $values T0] || ![dict exists $values T1] || ![dict exists $values TC]} {
          error "$path:$row: no T0, T1 or TC: $line"
        }
        set ::activity($scope,[plain_name $name]) [lmap key {T0 T1 TX TC} {dict get $values $key}]
        dict incr ::activity_nets $scope
      }
    } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
      lappend stack [plain_name $name]
    } elseif {$line eq "(NET"} {
      lappend stack NET
    } elseif {$line eq ")"} {
      set stack [lrange $stack 0 end-1]
    } elseif {[regexp {^\(TIMESCALE ([0-9]+) ?([a-z]+)\)$} $line -> count unit]} {
      if {![dict exists $units $unit]} {
        error "$path:$row: unknown time unit $unit"
      }
      set timescale [expr {$count * [dict get $units $unit]}]
    } elseif {[regexp {^\(DURATION ([0-9]+)\)$} $line -> steps]} {
      set ::window_steps $steps
    } elseif {$line eq "(SAIFILE" || [regexp $header $line]} {
      continue
    } elseif {$line ne ""} {
      error "$path:$row: line not understood: $line"
    }
  }
  close $file
  if {$timescale <= 0.0 || ![info exists ::window_steps] || $::window_steps <= 0} {
    error "$path has no time scale or duration"
  }
  set ::window_s [expr {$::window_steps * $timescale}]
}

# Every pin of a net takes the net's density and duty. A net that stayed
# unknown all through the window is taken as static at half duty.
proc annotate_scope {scope} {
  set block [ord::get_db_block]
  set time_unit [sta::unit_scale time]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set matched 0
  set unmatched {}
  set unknown 0
  foreach key [array names ::activity $scope,*] {
    set name [string range $key [string length $scope,] end]
    lassign $::activity($key) low high unknown_steps toggles
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend unmatched $name
      continue
    }
    set ::annotated_net($name) 1
    incr matched
    if {$unknown_steps > 0} {
      incr unknown
    }
    set density [expr {$toggles / $::window_s * $time_unit}]
    set duty [expr {$low + $high > 0 ? double($high) / ($low + $high) : 0.5}]
    set pins [get_pins -quiet -of_objects [get_nets -quiet $name]]
    if {[llength $pins] > 0} {
      set_power_activity -pins $pins -density $density -duty $duty
    }
    if {[$net getBTermCount] > 0 && $name ni $clock_ports} {
      set port [get_ports -quiet $name]
      if {[llength $port] == 1 && [get_property $port direction] eq "input"} {
        set_power_activity -input_ports $port -density $density -duty $duty
      }
    }
  }

  # connected signal nets of the level that the file does not name
  set missing {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    if {![info exists ::annotated_net([$net getName])]} {
      lappend missing [$net getName]
    }
  }
  array unset ::annotated_net

  sta::redirect_string_begin
  report_activity_annotation
  set text [sta::redirect_string_end]
  set counts [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+([0-9]+)\s*$} $line -> source count]} {
      dict set counts $source $count
    }
  }
  if {![dict exists $counts unannotated]} {
    error "report_activity_annotation gave no count of unannotated pins: $text"
  }
  set unannotated [dict get $counts unannotated]
  set annotated [expr {[tcl::mathop::+ {*}[dict values $counts]] - $unannotated}]
  set share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
  puts $::activity_table [join [list $scope [dict get $::activity_nets $scope] $matched [llength $unmatched] \
    [llength $missing] $unknown $annotated $unannotated [format %.2f $share]] "\t"]
  judge power/activity/$scope [expr {$matched > 0 && [llength $unmatched] == 0 && [llength $missing] == 0}] \
    [format "%d nets read, %d not in the design%s, %d connected nets without activity%s, %d nets unknown for a\
            while; pins annotated %d of %d (%.2f%%); window %.1f ns" \
      $matched [llength $unmatched] [first_names $unmatched] [llength $missing] [first_names $missing] $unknown \
      $annotated [expr {$annotated + $unannotated}] $share [expr {1e9 * $::window_s}]]
  return $share
}

proc first_names {names} {
  if {[llength $names] == 0} {
    return ""
  }
  return " ([join [lrange $names 0 2] {, }][expr {[llength $names] > 3 ? {, ...} : {}}])"
}

# ---------------------------------------------------------------- tables

proc add_power {table key values} {
  upvar #0 $table sums
  if {![info exists sums($key)]} {
    set sums($key) {0 0.0 0.0 0.0 0.0}
  }
  lassign $sums($key) count internal switching leakage total
  lassign $values add_count add_internal add_switching add_leakage add_total
  set sums($key) [list [expr {$count + $add_count}] [expr {$internal + $add_internal}] \
    [expr {$switching + $add_switching}] [expr {$leakage + $add_leakage}] [expr {$total + $add_total}]]
}

proc unit_sum {unit kind} {
  if {[info exists ::by_unit([list $unit $kind])]} {
    return $::by_unit([list $unit $kind])
  }
  return {0 0.0 0.0 0.0 0.0}
}

proc milliwatts {values} {
  lassign $values count internal switching leakage total
  return [list $count [format %.4f [expr {1e3 * $internal}]] [format %.4f [expr {1e3 * $switching}]] \
    [format %.4f [expr {1e3 * $leakage}]] [format %.4f [expr {1e3 * $total}]]]
}

proc share {part whole} {
  return [format %.2f [expr {$whole > 0.0 ? 100.0 * $part / $whole : 0.0}]]
}

proc write_table {path head rows} {
  set file [open $path w]
  puts $file [join $head "\t"]
  foreach row $rows {
    puts $file [join $row "\t"]
  }
  close $file
}

# ================================================================ run

run_check power {
  file mkdir $out_dir
  puts "power: $level at stage $stage ($::env(DESIGN)), activity $::env(ACTIVITY)"
  read_libraries typical
  read_db $::env(DESIGN)
  read_sdc $::env(SDC_DIR)/func.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)

  if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
    puts "power: test case $::env(FAULT)"
    source $::env(FAULT)
  }

  # ---------------------------------------------------------------- classification

  set ::physical_cells 0
  set ::cell_list {}
  set ::unnamed_rtl {}
  interp recursionlimit {} 100000
  classify
  judge power/classes [expr {[llength $::unnamed_rtl] == 0}] \
    [format "%d cells with Liberty views, each with a group and unit; %d registers or RTL names outside the unit\
             table%s; %d physical cells left out" \
      [llength $::cell_list] [llength $::unnamed_rtl] [first_names $::unnamed_rtl] $::physical_cells]

  # ---------------------------------------------------------------- activity and power of each scope

  # A partition's activity is the mean over the copies that SCOPES names.
  read_activity $::env(ACTIVITY) $scopes
  set ::activity_table [open $out_dir/activity.tsv w]
  puts $::activity_table [join {scope nets_read nets_matched nets_not_in_design connected_nets_without_activity \
    nets_unknown_for_a_while pins_annotated pins_unannotated annotated_pct} "\t"]
  set corner [sta::cmd_corner]
  set copies {}
  foreach scope $scopes {
    if {![dict exists $::activity_nets $scope]} {
      close $::activity_table
      error "no scope $scope in $::env(ACTIVITY)"
    }
    annotate_scope $scope
    set totals {0.0 0.0 0.0 0.0}
    foreach inst $::cell_list {
      set name [$inst getName]
      set sta_inst [sta::find_instance $name]
      if {$sta_inst eq "NULL" || $sta_inst eq ""} {
        error "no timing instance for $name"
      }
      set values [sta::instance_power $sta_inst $corner]
      if {[info exists power($name)]} {
        set power($name) [lmap sum $power($name) value $values {expr {$sum + $value}}]
      } else {
        set power($name) $values
      }
      set totals [lmap sum $totals value $values {expr {$sum + $value}}]
    }
    lappend copies [list $scope {*}[lmap value $totals {format %.4f [expr {1e3 * $value}]}]]
  }
  close $::activity_table
  set scale [expr {1.0 / [llength $scopes]}]
  if {$level eq $partition} {
    write_table $out_dir/copies.tsv {scope internal_mw switching_mw leakage_mw total_mw} $copies
  }

  # ---------------------------------------------------------------- partition figure

  # The top counts each partition copy at the partition's own figure, in
  # place of what the top's session gives the copy, which is the switching of
  # the top's wires that the copy's outputs drive.
  if {$level ne $partition} {
    set file [open $::env(PARTITION_POWER)]
    set text [read $file]
    close $file
    set figure {}
    foreach key {internal_w switching_w leakage_w total_w} {
      if {![regexp "(?n)^$key\\s+(\\S+)$" $text -> value] || ![string is double -strict $value] || $value <= 0.0} {
        error "no $key in $::env(PARTITION_POWER)"
      }
      lappend figure $value
    }
    regexp {(?n)^scopes\s+(.+)$} $text -> partition_scopes
    judge power/partition 1 [format "each copy counts %.3f mW, the partition's own figure (%s)" \
      [expr {1e3 * [lindex $figure 3]}] $::env(PARTITION_POWER)]
  }

  # ---------------------------------------------------------------- sums

  set instance_rows {}
  set buffer_area [dict create]
  set pins_at_top 0.0
  foreach inst $::cell_list {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    set values [lmap value $power($name) {expr {$scale * $value}}]
    set origin $::rule_of($name)
    if {$master_name eq $partition} {
      set pins_at_top [expr {$pins_at_top + [lindex $values 3]}]
      set values $figure
      set origin "partition's own figure"
    }
    set group $::group_of($name)
    lassign $::unit_of($name) unit content
    set counted [list 1 {*}$values]
    add_power ::by_group $group $counted
    if {$group eq "macros"} {
      add_power ::by_group [expr {$master_name eq $partition ? "of which partitions" : "of which SRAMs"}] $counted
      add_power ::by_unit [list $unit macros] $counted
    } else {
      add_power ::by_group cells $counted
      add_power ::by_unit [list $unit cells] $counted
    }
    add_power ::by_group total $counted
    add_power ::by_unit_group [list $unit $group] $counted
    if {$content ne ""} {
      add_power ::by_content [list $unit $content] $counted
    }
    if {[is_flow_buffer $inst]} {
      regsub {[0-9_]+$} $name {} kind
      add_power ::by_buffer [list $kind $unit] $counted
      dict set buffer_area [list $kind $unit] \
        [expr {([dict exists $buffer_area [list $kind $unit]] ? [dict get $buffer_area [list $kind $unit]] : 0.0) \
               + [master_area [$inst getMaster]]}]
    }
    lappend instance_rows [list [plain_name $name] $master_name $group $unit $content $origin \
      {*}[lmap value $values {format %.6e $value}]]
  }
  write_table $out_dir/instances.tsv \
    {instance cell group unit content rule internal_w switching_w leakage_w total_w} $instance_rows

  set total [lindex $::by_group(total) 4]

  # groups
  set rows {}
  foreach group [list {*}$group_order {of which SRAMs} {of which partitions} cells total] {
    if {[info exists ::by_group($group)]} {
      set label [expr {$group eq "cells" ? "standard cells" : $group}]
      lappend rows [list $label {*}[milliwatts $::by_group($group)] [share [lindex $::by_group($group) 4] $total]]
    }
  }
  write_table $out_dir/groups.tsv {group cells internal_mw switching_mw leakage_mw total_mw share_pct} $rows
  set group_rows $rows

  # units, with their standard cells and macros apart
  set rows {}
  set units_total 0.0
  set units $unit_order($level)
  foreach key [lsort [array names ::by_unit]] {
    if {[lindex $key 0] ni $units} {
      lappend units [lindex $key 0]
    }
  }
  foreach unit $units {
    set cells [unit_sum $unit cells]
    set macros [unit_sum $unit macros]
    if {[lindex $cells 0] + [lindex $macros 0] == 0} {
      continue
    }
    set unit_total [expr {[lindex $cells 4] + [lindex $macros 4]}]
    set units_total [expr {$units_total + $unit_total}]
    lappend rows [list $unit {*}[milliwatts $cells] {*}[lrange [milliwatts $macros] 0 0] \
      [lindex [milliwatts $macros] 4] [format %.4f [expr {1e3 * $unit_total}]] [share $unit_total $total]]
  }
  write_table $out_dir/units.tsv {unit cells cells_internal_mw cells_switching_mw cells_leakage_mw cells_total_mw \
    macros macros_total_mw total_mw share_pct} $rows
  set unit_rows $rows

  set rows {}
  foreach key [lsort [array names ::by_unit_group]] {
    lappend rows [list {*}$key {*}[milliwatts $::by_unit_group($key)]]
  }
  write_table $out_dir/units_groups.tsv {unit group cells internal_mw switching_mw leakage_mw total_mw} $rows

  set rows {}
  foreach key [lsort [array names ::by_content]] {
    lappend rows [list {*}$key {*}[milliwatts $::by_content($key)]]
  }
  write_table $out_dir/other.tsv {unit content cells internal_mw switching_mw leakage_mw total_mw} $rows

  set rows {}
  foreach key [lsort [array names ::by_buffer]] {
    lappend rows [list {*}$key [lindex $::by_buffer($key) 0] [format %.3f [dict get $buffer_area $key]] \
      {*}[lrange [milliwatts $::by_buffer($key)] 1 end]]
  }
  write_table $out_dir/buffers.tsv {kind unit cells area_um2 internal_mw switching_mw leakage_mw total_mw} $rows

  # ---------------------------------------------------------------- totals

  set file [open $out_dir/level_power.txt w]
  foreach key {internal_w switching_w leakage_w total_w} index {1 2 3 4} {
    puts $file [format "%-12s %.6e" $key [lindex $::by_group(total) $index]]
  }
  puts $file [format "%-12s %.6e" cells_w [lindex $::by_group(cells) 4]]
  puts $file [format "%-12s %.6e" macros_w [lindex $::by_group(macros) 4]]
  puts $file "stage        $stage"
  puts $file "scopes       $scopes"
  close $file

  set empty {}
  foreach group $group_order {
    if {[info exists ::by_group($group)] && [lindex $::by_group($group) 4] <= 0.0} {
      lappend empty $group
    }
  }
  judge power/groups [expr {[llength $empty] == 0 && $total > 0.0}] \
    [format "total %.3f mW, standard cells %.3f mW, macros %.3f mW%s" [expr {1e3 * $total}] \
      [expr {1e3 * [lindex $::by_group(cells) 4]}] [expr {1e3 * [lindex $::by_group(macros) 4]}] \
      [expr {[llength $empty] ? ", no power in [join $empty {, }]" : ""}]]
  judge power/units [expr {abs($units_total - $total) <= 1e-9 * $total}] \
    [format "units add up to %.4f mW of %.4f mW" [expr {1e3 * $units_total}] [expr {1e3 * $total}]]

  # ---------------------------------------------------------------- summary

  set file [open $out_dir/summary.txt w]
  puts $file "Power of $level at stage $stage, corner typical, activity of the workload's measured window"
  puts $file [format "(%.1f ns, %s) from %s" [expr {1e9 * $::window_s}] \
    [expr {[llength $scopes] > 1 ? "mean of [llength $scopes] copies" : [lindex $scopes 0]}] $::env(ACTIVITY)]
  if {$level ne $partition} {
    puts $file [format "Each partition copy counts %.3f mW, the mean of %s." [expr {1e3 * [lindex $figure 3]}] \
      $partition_scopes]
    puts $file [format "The top's wires that the four copies drive take %.3f mW more in this session, not counted." \
      [expr {1e3 * $pins_at_top}]]
  }
  puts $file ""
  puts $file [format "%-22s %6s %10s %10s %10s %10s %7s" group cells internal switching leakage "total mW" share]
  foreach row $group_rows {
    puts $file [format "%-22s %6s %10s %10s %10s %10s %6s%%" {*}$row]
  }
  puts $file ""
  puts $file [format "%-26s %6s %10s %10s %10s %10s %6s %10s %10s %7s" unit cells internal switching leakage \
    "cells mW" macros "macros mW" "total mW" share]
  foreach row $unit_rows {
    puts $file [format "%-26s %6s %10s %10s %10s %10s %6s %10s %10s %6s%%" {*}$row]
  }
  if {[info exists copies] && [llength $copies] > 1} {
    puts $file ""
    puts $file [format "%-32s %10s %10s %10s %10s" copy internal switching leakage "total mW"]
    foreach row $copies {
      puts $file [format "%-32s %10s %10s %10s %10s" {*}$row]
    }
  }
  close $file
  puts "power: tables in $out_dir"
}
