# -----------------------------------------------------------------------------
# own_cells_power.tcl  Power of each level's own standard cells
# -----------------------------------------------------------------------------

source $::env(CHECK_DIR)/common.tcl

set out_dir $::env(OUT_DIR)
set groups  {{clock network} registers combinational}

# limit of each level in mW, and the group table of its last breakdown
set levels {}
foreach {level milliwatts} $::env(LIMITS) {
  lappend levels $level
  set limit($level) $milliwatts
  set table($level) $::env(POWER_DIR)/$level/groups.tsv
}

# Total of each row of a group table, by the row's group
proc read_groups {path} {
  if {![file readable $path]} {
    error "no table $path"
  }
  set file [open $path]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  set head [split [lindex $lines 0] "\t"]
  set group_column [lsearch -exact $head group]
  set total_column [lsearch -exact $head total_mw]
  if {$group_column < 0 || $total_column < 0} {
    error "$path has no columns group and total_mw"
  }
  set rows [dict create]
  foreach line [lrange $lines 1 end] {
    set fields [split $line "\t"]
    if {[llength $fields] != [llength $head]} {
      error "$path: [llength $fields] fields, the head has [llength $head]: $line"
    }
    dict set rows [lindex $fields $group_column] [lindex $fields $total_column]
  }
  return $rows
}

proc row_total {rows group path} {
  if {![dict exists $rows $group]} {
    error "no line '$group' in $path"
  }
  set value [dict get $rows $group]
  if {![string is double -strict $value] || $value < 0.0} {
    error "'$group' in $path reads '$value', not a power in mW"
  }
  return $value
}

run_check power {
  if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
    puts "power: test case $::env(FAULT)"
    source $::env(FAULT)
  }

  # The standard cells are the groups that are not macros, so the SRAMs and,
  # at the top, the partition copies stay out.
  foreach level $levels {
    if {[catch {
      set rows [read_groups $table($level)]
      set cells [row_total $rows {standard cells} $table($level)]
      set parts {}
      set sum 0.0
      foreach group $groups {
        set value [row_total $rows $group $table($level)]
        set sum [expr {$sum + $value}]
        lappend parts [format "%s %.3f" $group $value]
      }
      if {abs($sum - $cells) > 0.001} {
        error [format "standard cells read %.4f mW in %s, but their groups add up to %.4f mW" \
          $cells $table($level) $sum]
      }
      set over [expr {$cells - $limit($level)}]
      if {$over > 0.0} {
        set bound [format "%.3f mW over the limit of %s mW" $over $limit($level)]
      } else {
        set bound "limit $limit($level) mW"
      }
      judge power/own_cells_$level [expr {$over <= 0.0}] \
        [format "%.3f mW of own standard cells at TT, %s (%s)" $cells $bound [join $parts {, }]]
    } message]} {
      judge power/own_cells_$level 0 $message
    }
  }
}
