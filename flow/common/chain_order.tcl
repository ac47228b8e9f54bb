# -----------------------------------------------------------------------------
# chain_order.tcl  Scan chain order file of a level's database
# -----------------------------------------------------------------------------

set level $::env(LEVEL)
source $::env(FLOW_DIR)/$level/setup.tcl
source $::env(FLOW_DIR)/common/stitch.tcl
source $::env(FLOW_DIR)/common/trace_scan.tcl
read_db $::env(DESIGN)

set block [ord::get_db_block]
set out   $::env(CHAINS_OUT)
file delete $out

set is_top [info exists plan(partition)]
if {!$is_top} {
  set plan(partition) {}
}

# A test case edits the database or stands in another input before the checks.
if {[info exists ::env(FAULT)]} {
  source $::env(FAULT)
}

# ---------------------------------------------------------------- partition order

# Chains of an order file by index, each {length inverting elements}, where an
# element is {flop POSITION POLARITY NAME} or {lockup - POLARITY NAME}.
proc read_chain_order {path} {
  set chains [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) \S+ \S+ length (\d+) inverting ([01])$} $line -> index length inverting]} {
      set elements {}
    } elseif {[regexp {^  (flop|lockup) (\S+) ([01]) (\S+)$} $line -> kind position polarity name]} {
      lappend elements [list $kind $position $polarity $name]
    } elseif {$line eq "end"} {
      dict set chains $index [list $length $inverting $elements]
    } elseif {![string match #* $line]} {
      error "unread line in $path: $line"
    }
  }
  close $file
  return $chains
}

set segments {}
set partition_chains {}
if {$is_top} {
  set partition_chains [read_chain_order $::env(PARTITION_CHAINS)]
  dict for {index chain} $partition_chains {
    dict set segments $index [lrange $chain 0 1]
  }
}

# ---------------------------------------------------------------- trace

set inputs  [port_bits $plan(scan_in_port)]
set outputs [port_bits $plan(scan_out_port)]
set view    [read_chain_view $::env(VIEW)]

set traced {}
set broken {}
foreach bterm $inputs {
  set index [llength $traced]
  lassign [trace_chain $bterm] elements length inverting faults
  set last [lindex $elements end]
  if {[llength $faults] == 0 && $last ne [list port $plan(scan_out_port)\[$index\]]} {
    lappend faults "ends at $last"
  }
  if {[llength $faults] > 0} {
    lappend broken "chain $index: [join $faults {, }]"
  }
  lappend traced [list $index [lrange $elements 0 end-1] $length $inverting]
}
judge order/ports [expr {[llength $broken] == 0 && [llength $inputs] == [llength $outputs]
                         && [llength $inputs] == [llength $view]}] \
  "[llength $inputs] scan inputs, [llength $outputs] scan outputs, [llength $view] chains in the view,\
   [llength $broken] chains not from scan_in\[c\] to scan_out\[c\] [lrange $broken 0 2]"

# ---------------------------------------------------------------- view

# Lengths, inversions and the order of flops, latches and segments must be
# those that placement stitched and wrote to its view.
set listed [dict create]
set file [open $::env(VIEW)]
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> index]} {
    dict set listed $index {}
  } elseif {[regexp {^  (flop|lockup) (\S+)$} $line -> kind name]} {
    dict lappend listed $index [list $kind $name]
  } elseif {[regexp {^  segment (\S+) (\d+) } $line -> name chain]} {
    dict lappend listed $index [list segment $name $chain]
  }
}
close $file

set differ {}
foreach chain $traced figures $view {
  lassign $chain index elements length inverting
  set names [lmap element $elements {
    if {[lindex $element 0] eq "segment"} {
      lrange $element 0 2
    } else {
      list [lindex $element 0] [plain [lindex $element 1]]
    }
  }]
  if {$figures ne [list $index $length $inverting]} {
    lappend differ "chain $index length $length inverting $inverting, listed [lrange $figures 1 2]"
  } elseif {![dict exists $listed $index] || $names ne [dict get $listed $index]} {
    lappend differ "chain $index in another order"
  }
}
judge order/view [expr {[llength $differ] == 0}] \
  "[llength $differ] of [llength $traced] chains differ from [file tail $::env(VIEW)] [join [lrange $differ 0 3] {, }]"

# ---------------------------------------------------------------- segments

# The top's view was written from the partition's view at placement. Each
# segment it names must have the length and inversion that the partition's
# own order file gives.
if {$is_top} {
  set stale {}
  set file [open $::env(VIEW)]
  while {[gets $file line] >= 0} {
    if {[regexp {^  segment \S+ (\d+) (\d+) ([01])$} $line -> index length inverting]
        && (![dict exists $partition_chains $index]
            || [lrange [dict get $partition_chains $index] 0 1] ne [list $length $inverting])} {
      lappend stale "segment $index length $length inverting $inverting"
    }
  }
  close $file
  judge order/segments [expr {[llength $stale] == 0 && [dict size $partition_chains] > 0}] \
    "[dict size $partition_chains] chains in [file tail $::env(PARTITION_CHAINS)],\
     [llength $stale] segment lines of the view differ [join [lrange [lsort -unique $stale] 0 3] {, }]"
}

# ---------------------------------------------------------------- join

# Flops and latches in shift order, the partition's own under
# INSTANCE/NAME. Positions count flops from the scan input.
set joined {}
set joined_faults {}
set names [dict create]
set lockups 0
foreach chain $traced {
  lassign $chain index elements length inverting
  set position 0
  set lines {}
  foreach element $elements {
    switch -- [lindex $element 0] {
      flop {
        incr position
        lappend lines [list flop $position [lindex $element 2] [plain [lindex $element 1]]]
      }
      lockup {
        incr lockups
        lappend lines [list lockup - [lindex $element 2] [plain [lindex $element 1]]]
      }
      segment {
        lassign $element -> instance segment segment_length segment_inverting entry
        foreach inner [lindex [dict get $partition_chains $segment] 2] {
          lassign $inner kind -> polarity name
          if {$kind eq "flop"} {
            incr position
            lappend lines [list flop $position [expr {$entry ^ $polarity}] [plain $instance]/$name]
          } else {
            incr lockups
            lappend lines [list lockup - [expr {$entry ^ $polarity}] [plain $instance]/$name]
          }
        }
      }
    }
  }
  if {$position != $length} {
    lappend joined_faults "chain $index has $position flops for a length of $length"
  }
  foreach line $lines {
    if {[dict exists $names [lindex $line 3]]} {
      lappend joined_faults "[lindex $line 3] twice"
    }
    dict set names [lindex $line 3] 1
  }
  lappend joined [list $index $length $inverting $lines]
}
set flops [llength [scan_flop_insts]]
if {!$is_top && [dict size $names] - $lockups != $flops} {
  lappend joined_faults "[expr {[dict size $names] - $lockups}] flops on chains of $flops"
}
judge order/joined [expr {[llength $joined_faults] == 0}] \
  "[expr {[dict size $names] - $lockups}] flops and $lockups lockup latches on [llength $joined] chains,\
   [llength $joined_faults] faults [lrange $joined_faults 0 2]"

# ---------------------------------------------------------------- write

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}

set file [open $out w]
puts $file "# Scan chains of [$block getName] in shift order, written by flow/common/chain_order.tcl"
puts $file "# from $::env(DESIGN)[expr {$is_top ? " and $::env(PARTITION_CHAINS)" : ""}]"
puts $file "# chain INDEX IN OUT length LENGTH inverting 0|1, then one line an element:"
puts $file "#   flop POSITION POLARITY NAME, the position counted in flops from the scan input"
puts $file "#   lockup - POLARITY NAME"
puts $file "# POLARITY is 1 where the element's input holds the complement of the bit"
puts $file "# shifted in at the scan input. INVERTING is 1 where the scan output shows it."
foreach chain $joined {
  lassign $chain index length inverting lines
  puts $file [format "chain %d %s\[%d\] %s\[%d\] length %d inverting %d" \
    $index $plan(scan_in_port) $index $plan(scan_out_port) $index $length $inverting]
  foreach line $lines {
    puts $file "  [join $line]"
  }
  puts $file "end"
}
close $file
puts "wrote $out: [llength $joined] chains, [expr {[dict size $names] - $lockups}] flops, $lockups lockup latches"
