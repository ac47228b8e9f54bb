# -----------------------------------------------------------------------------
# group_budget.tcl  Group-bus pins of the partitions against their budgets
# -----------------------------------------------------------------------------

# The late budget binds at the slow corner and the early one at the fast
# corner, both counted from each copy's mean register clock arrival.
set group_budget_kind(slow) late
set group_budget_kind(fast) early

# ---------------------------------------------------------------- budgets

# The partition's constraints hold the figures that its own timing uses, a
# late and an early budget for each port of the bus.
proc group_budgets {} {
  set path [file join [file dirname [file dirname $::env(SDC_FILE)]] $::plan(partition) common.sdc]
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {set group_budgets \{([^\}]*)\}} $text -> table] || [llength $table] == 0 || [llength $table] % 3 != 0} {
    error "group budget: no list group_budgets in $path"
  }
  set budgets [dict create]
  foreach {ports late early} $table {
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      error "group budget: unreadable budgets of $ports in $path"
    }
    dict set budgets [regsub {\[\*\]$} $ports {}] [dict create late $late early $early]
  }
  return $budgets
}

proc group_pin_budget {budgets pin kind} {
  set port [regsub {\[[0-9]+\]$} [lindex [split [get_full_name $pin] /] end] {}]
  if {![dict exists $budgets $port]} {
    error "group budget: no budget for [get_full_name $pin]"
  }
  return [dict get $budgets $port $kind]
}

# ---------------------------------------------------------------- copies

proc group_copies {} {
  set copies {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::plan(partition)} {
      lappend copies [$inst getName]
    }
  }
  if {![llength $copies]} {
    error "group budget: no instance of $::plan(partition)"
  }
  return [lsort $copies]
}

proc group_loaded_corners {} {
  set corners [lmap scene [sta::scenes] {$scene name}]
  return [lmap corner {slow fast} {expr {$corner in $corners ? $corner : [continue]}}]
}

# The partition's mean insertion delay against the slew at its clock pin,
# written beside its Liberty of the corner. The slow table keeps the name
# that the clock stage reads.
proc group_insertion_table {corner} {
  set partition $::plan(partition)
  set library [lsearch -inline -glob $::env(LIBS_[string toupper $corner]) *${partition}_$corner.lib]
  if {$library eq ""} {
    error "group budget: no Liberty of $partition at the $corner corner"
  }
  set name [expr {$corner eq "slow" ? "${partition}_clock.txt" : "${partition}_clock_$corner.txt"}]
  set path [file join [file dirname $library] $name]
  if {![file exists $path]} {
    error "group budget: no insertion table $path"
  }
  set file [open $path]
  set table {}
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*([0-9.]+)\s+([0-9.]+)} $line -> slew mean]} {
      lappend table $slew $mean
    }
  }
  close $file
  if {[llength $table] < 4} {
    error "group budget: fewer than two rows in $path"
  }
  return $table
}

# A copy's mean register clock arrival: the trunk's arrival at its clock pin,
# taken midway between early and late as the partition's port budgets take
# each register's, and the table's insertion at the pin's slew
proc group_copy_reference {copy corner table} {
  set clock_pin [get_pins $copy/$::plan(clock_port)]
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $clock_pin]
  if {![regexp {\(clk \^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late]} {
    error "group budget: no clock arrival at $copy/$::plan(clock_port) at the $corner corner"
  }
  set trunk [expr {($early + $late) / 2.0}]
  with_output_to_variable text [list report_slews -scenes $corner -digits 4 $clock_pin]
  set slews [regexp -all -inline {[0-9]+\.[0-9]+} $text]
  if {![llength $slews]} {
    error "group budget: no slew at $copy/$::plan(clock_port) at the $corner corner"
  }
  set slew [tcl::mathfunc::max {*}$slews]
  for {set i 2} {$i < [llength $table] - 2 && $slew > [lindex $table $i]} {incr i 2} {}
  lassign [lrange $table [expr {$i - 2}] [expr {$i + 1}]] x0 y0 x1 y1
  set insertion [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  return [list [expr {$trunk + $insertion}] $trunk $insertion $slew]
}

# Latest (late) or earliest (early) data arrival at a pin
proc group_pin_arrival {pin corner kind} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  set times {}
  foreach line [split $text \n] {
    if {[string match "(clk ^)*" $line]} {
      foreach {transition range} [lrange $line 2 end] {
        if {[scan $range %f:%f early late] == 2} {
          lappend times [expr {$kind eq "late" ? $late : $early}]
        }
      }
    }
  }
  if {![llength $times]} {
    error "group budget: no data arrival at [get_full_name $pin] at the $corner corner"
  }
  return [expr {$kind eq "late" ? [tcl::mathfunc::max {*}$times] : [tcl::mathfunc::min {*}$times]}]
}

# ---------------------------------------------------------------- padding

# Branches that reach a copy earlier than its early budget and the margin get
# a minimum delay on that pin, set from their present arrival and hold slack
# so that hold repair to the given hold margin pads them to the budget and
# the margin. The partition's view alone asks less, since the partition is
# built to the budget without it.
proc pad_group_budgets {margin hold_margin} {
  set budgets [group_budgets]
  set table [group_insertion_table fast]
  # Every figure is read before the first delay is set, since each new
  # constraint sends the timer back over the whole design.
  set delays {}
  foreach copy [group_copies] {
    set reference [lindex [group_copy_reference $copy fast $table] 0]
    foreach pin [get_pins $copy/grp_*] {
      set aim [expr {[group_pin_budget $budgets $pin early] + $margin}]
      set arrival [expr {[group_pin_arrival $pin fast early] - $reference}]
      if {$arrival >= $aim} {
        continue
      }
      set slack [expr {min([get_property $pin slack_min_fall], [get_property $pin slack_min_rise])}]
      set delay [expr {$aim - $arrival + $slack - $hold_margin}]
      if {$delay > 0} {
        lappend delays $pin $delay
      }
    }
  }
  foreach {pin delay} $delays {
    set_min_delay $delay -to $pin
  }
  puts "group budget: [expr {[llength $delays] / 2}] group-bus pins held to their early budget and $margin ps"
}

# Branches whose latest arrival at a copy is beyond what its late budget
# leaves get a maximum delay on that pin, set from their present arrival and
# setup slack so that setup repair brings them within the budget. The
# partition's view alone asks less, since the partition is built to the
# budget and its paths behind these pins are short.
proc hold_group_late_budgets {} {
  set budgets [group_budgets]
  set table [group_insertion_table slow]
  set period [get_property [get_clocks $::plan(clock_port)] period]
  set delays {}
  foreach copy [group_copies] {
    set reference [lindex [group_copy_reference $copy slow $table] 0]
    foreach pin [get_pins $copy/grp_*] {
      set offset [expr {[group_pin_arrival $pin slow late] - $reference}]
      set slack [expr {min([get_property $pin slack_max_fall], [get_property $pin slack_max_rise])}]
      set room [expr {[group_pin_budget $budgets $pin late] - $offset}]
      if {$room < $slack} {
        lappend delays $pin [expr {$period - $slack + $room}]
      }
    }
  }
  foreach {pin delay} $delays {
    set_max_delay $delay -to $pin
  }
  puts "group budget: [expr {[llength $delays] / 2}] group-bus pins held to their late budget"
}

# ---------------------------------------------------------------- check

# Each verdict also stays in group_budget_verdicts as {ok name detail}, and
# any miss ends the stage.
proc check_group_budgets {} {
  set budgets [group_budgets]
  set ::group_budget_verdicts {}
  set checked [group_loaded_corners]
  if {![llength $checked]} {
    error "group budget: neither the slow nor the fast corner is loaded"
  }

  set misses 0
  set pins 0
  foreach corner $checked {
    set kind $::group_budget_kind($corner)
    set table [group_insertion_table $corner]
    foreach copy [group_copies] {
      lassign [group_copy_reference $copy $corner $table] reference trunk insertion slew

      set worst {}
      set missed {}
      set count 0
      foreach pin [get_pins $copy/grp_*] {
        set limit [group_pin_budget $budgets $pin $kind]
        set offset [expr {[group_pin_arrival $pin $corner $kind] - $reference}]
        set room [expr {$kind eq "late" ? $limit - $offset : $offset - $limit}]
        if {$worst eq "" || $room < [lindex $worst 2]} {
          set worst [list $offset [get_full_name $pin] $room $limit]
        }
        if {$room < 0} {
          lappend missed [list $offset [get_full_name $pin]]
        }
        incr count
      }
      if {!$count} {
        error "group budget: no group-bus pin on $copy"
      }
      incr pins $count

      set detail [format "closest %+.1f ps at %s against its %s budget of %.1f ps, %.1f ps to spare; mean register clock %.1f ps (trunk %.1f, insertion %.1f at %.1f ps slew); %d pins, %d missed" \
        [lindex $worst 0] [lindex $worst 1] $kind [lindex $worst 3] [lindex $worst 2] \
        $reference $trunk $insertion $slew $count [llength $missed]]
      set ok [expr {[llength $missed] == 0}]
      lappend ::group_budget_verdicts [list $ok group_budget/$copy/$corner $detail]
      puts [format "%s  group_budget/%s/%s  %s" [expr {$ok ? "PASS" : "FAIL"}] $copy $corner $detail]
      set order [expr {$kind eq "late" ? "-decreasing" : "-increasing"}]
      foreach miss [lrange [lsort -real -index 0 $order $missed] 0 19] {
        puts [format "  missed %s %+.1f ps" [lindex $miss 1] [lindex $miss 0]]
      }
      incr misses [llength $missed]
    }
  }

  if {$misses > 0} {
    error "group budget: $misses of $pins group-bus pins miss their budgets"
  }
  puts "group budget: all $pins group-bus pins within their budgets at [join $checked { and }]"
}
