# -----------------------------------------------------------------------------
# scan.tcl  Scan flop swap by database edits
# -----------------------------------------------------------------------------

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Replaces each DFFHQNxN by SDFHxN of the same threshold, in place and under
# the same name. The layout tool has no scan commands, so the swap is done on
# the database. Until the chains are stitched by placement, each flop shifts
# its own output, so that no scan input is left open. Flops whose names match
# one of the excluded patterns stay off the chains.
proc swap_scan_flops {enable_port excluded} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  if {$enable_net eq "NULL"} {
    error "scan enable port $enable_port drives no net"
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$old_master getName] -> size flavour]} {
      continue
    }
    set name [$inst getName]
    if {[matches_any $name $excluded]} {
      continue
    }
    set new_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]

    set location [$inst getLocation]
    set orient   [$inst getOrient]
    set status   [$inst getPlacementStatus]
    set nets     [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }

    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $new_master $name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable_net
    if {[dict exists $nets QN]} {
      [$flop findITerm SI] connect [dict get $nets QN]
    } else {
      [$flop findITerm SI] connect [dict get $nets D]
    }
    $flop setOrient $orient
    $flop setLocation {*}$location
    $flop setPlacementStatus $status
    incr swapped
  }
  global_connect
  puts "scan: $swapped flops swapped to scan flops"
  return $swapped
}
