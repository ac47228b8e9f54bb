# -----------------------------------------------------------------------------
# trace_scan.tcl  Scan chains followed through a level's database
# -----------------------------------------------------------------------------

# ---------------------------------------------------------------- results

set passed 0
set failed 0
proc judge {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "pass  $name  $detail"
  } else {
    incr ::failed
    puts "FAIL  $name  $detail"
  }
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# ---------------------------------------------------------------- tracing

# Scan pins that a net reaches through buffers and inverters: scan inputs of
# flops, data inputs of latches, scan inputs of partitions and scan output
# ports. Each comes with the inversion of the repeaters on its way.
proc scan_sinks {net} {
  set sinks {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inverting
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string first $::plan(scan_out_port)\[ [$bterm getName]] == 0} {
        lappend sinks [list port [$bterm getName] $inverting]
      }
    }
    foreach iterm [$net getITerms] {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      if {[string match $::plan(scan_master) $master] && $pin eq $::plan(scan_in_pin)} {
        lappend sinks [list flop [$inst getName] $inverting]
      } elseif {[matches_any $master {DLL* DHL*}] && $pin eq $::plan(lockup_data_pin)} {
        lappend sinks [list lockup [$inst getName] $inverting]
      } elseif {$master eq $::plan(partition) && [string first $::plan(scan_in_port)\[ $pin] == 0} {
        regexp {\[(\d+)\]$} $pin -> index
        lappend sinks [list segment [$inst getName] $index $inverting]
      } elseif {[matches_any $master $::plan(repeaters)]} {
        set next [[output_iterm $inst] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$inverting ^ [matches_any $master $::plan(inverters)]}]]
        }
      }
    }
  }
  return $sinks
}

# Port or cell output that drives a pin, followed back through repeaters
proc source_of {iterm} {
  set inverting 0
  set net [$iterm getNet]
  for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inverting]
      }
    }
    set driver {}
    foreach pin [$net getITerms] {
      if {[[$pin getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return [list none {} $inverting]
    }
    set master [[$driver getMaster] getName]
    if {![matches_any $master $::plan(repeaters)]} {
      return [list cell [$driver getName] $inverting]
    }
    set inverting [expr {$inverting ^ [matches_any $master $::plan(inverters)]}]
    set net {}
    foreach pin [$driver getITerms] {
      if {[[$pin getMTerm] getIoType] eq "INPUT"} {
        set net [$pin getNet]
      }
    }
  }
  return [list none {} $inverting]
}

# Follows chain c from scan_in[c]. Each step must find exactly one scan pin.
# Segment lengths and inversions come from the dict segments, by index. Each
# flop, latch and segment is listed with the inversion between the scan input
# and its own input as its last field.
proc trace_chain {bterm} {
  set elements {}
  set faults {}
  set length 0
  set inverting 0
  set net [$bterm getNet]
  set visited [dict create]
  while {1} {
    if {$net eq "NULL"} {
      lappend faults "open after [llength $elements] elements"
      break
    }
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      lappend faults "[llength $sinks] scan pins on net [$net getName] after [llength $elements] elements"
      break
    }
    set sink [lindex $sinks 0]
    set inverting [expr {$inverting ^ [lindex $sink end]}]
    set kind [lindex $sink 0]
    set name [lindex $sink 1]
    if {[dict exists $visited $kind/$name]} {
      lappend faults "loop at $name"
      break
    }
    dict set visited $kind/$name 1
    set inst [[ord::get_db_block] findInst $name]
    switch -- $kind {
      port {
        lappend elements [list port $name]
        break
      }
      flop {
        incr length
        lappend elements [list flop $name $inverting]
        set inverting [expr {$inverting ^ [flop_inverts $name]}]
        set net [[output_iterm $inst] getNet]
      }
      lockup {
        lappend elements [list lockup $name $inverting]
        set net [[output_iterm $inst] getNet]
      }
      segment {
        set index [lindex $sink 2]
        if {![dict exists $::segments $index]} {
          lappend faults "no segment $index in the partition's view"
          break
        }
        lassign [dict get $::segments $index] segment_length segment_inverting
        incr length $segment_length
        lappend elements [list segment $name $index $segment_length $segment_inverting $inverting]
        set inverting [expr {$inverting ^ $segment_inverting}]
        set net [[$inst findITerm $::plan(scan_out_port)\[$index\]] getNet]
      }
    }
  }
  return [list $elements $length $inverting $faults]
}
