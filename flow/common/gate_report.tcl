# -----------------------------------------------------------------------------
# gate_report.tcl  Port paths into clock gate enables, one corner
# -----------------------------------------------------------------------------

# The parasitics are read before the constraints, as sign-off reads them. The
# port budgets count from the register nearest the mean clock arrival, and
# that register is chosen while the constraints are read, so without the
# parasitics it would be another one, whose late arrival can differ by 8 ps.
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl

set corner $::env(CORNER)
open_stage final $corner
read_spef $::env(PARASITICS)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set_kit_rules

set gate_cells  ICG*
set gate_clock  CLK
set gate_enable ENA
set gate_output GCLK
set block [ord::get_db_block]

# ---------------------------------------------------------------- helpers

# Midway between the early and late rising clock arrival, as the port
# budgets take it; empty where no clock arrives
proc clock_middle {pin} {
  if {[get_property $pin clocks] eq ""} {
    return {}
  }
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc spread {values} {
  if {[llength $values] == 0} {
    error "no clock arrival to count"
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%4d %7.1f %7.1f %7.1f" [llength $values] $mean \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Register clock pins below a clock gate, through the buffers and inverters
# of its tree
proc gated_clock_pins {gate output} {
  set nets [list [[[$::block findInst $gate] findITerm $output] getNet]]
  set pins {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return $pins
}

proc is_clock_gate {inst} {
  return [string match $::gate_cells [[$inst getMaster] getName]]
}

# ---------------------------------------------------------------- registers

# Every clocked register, macros and clock gates left out, as in the port
# budgets
set all_middles {}
foreach pin [all_registers -clock_pins] {
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  if {[[$inst getMaster] isBlock] || [is_clock_gate $inst]} {
    continue
  }
  set middle [clock_middle $pin]
  if {$middle ne ""} {
    lappend all_middles $middle
  }
}

set reference [lindex [at_mean_arrival clk] 3]

# ---------------------------------------------------------------- gates fed from the ports

set ports [get_ports $::env(GATE_PORTS)]
if {[llength $ports] == 0} {
  error "no port matches $::env(GATE_PORTS)"
}

set report [open $::env(REPORT) w]
puts $report "# $::env(LEVEL), mode $::env(MODE), corner $corner, times in ps"
puts $report "# clock middles: count, mean, min, max of (early + late) / 2"
puts $report [format "%-18s %s" "registers, all" [spread $all_middles]]
puts $report [format "%-18s %s late %.1f" "reference register" [get_full_name $reference] \
                [get_property $reference arrival_max_rise]]
puts $report ""
puts $report [format "%-34s %-14s %8s %8s %8s %8s  %-30s" gate start setup hold clk_early clk_late \
                "gated registers (n mean min max)"]

set found {}
set required [dict create]
set failed 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ $gate_cells"] {
  set gate [get_full_name $cell]
  set enable [get_pins $gate/$gate_enable]
  set setup [find_timing_paths -from $ports -to $enable -path_delay max]
  if {[llength $setup] == 0} {
    continue
  }
  set hold [find_timing_paths -from $ports -to $enable -path_delay min]
  set clock [get_pins $gate/$gate_clock]
  set middles {}
  foreach pin [gated_clock_pins $gate $gate_output] {
    set middle [clock_middle $pin]
    if {$middle ne ""} {
      lappend middles $middle
    }
  }
  puts $report [format "%-34s %-14s %8.1f %8s %8.1f %8.1f  %s" $gate \
                  [get_full_name [get_property [lindex $setup 0] startpoint]] \
                  [get_property [lindex $setup 0] slack] \
                  [expr {[llength $hold] ? [format %.1f [get_property [lindex $hold 0] slack]] : "none"}] \
                  [get_property $clock arrival_min_rise] [get_property $clock arrival_max_rise] [spread $middles]]
  lappend found $gate
  foreach edge {rise fall} {
    set path [find_timing_paths -from $ports -${edge}_to $enable -path_delay max]
    if {[llength $path] > 0} {
      dict set required $gate $edge [get_property [lindex [get_property [lindex $path 0] points] end] required]
    }
  }
}

# A gate of the plan without a timed path from the ports fails the report.
foreach gate $::env(GATE_REQUIRED) {
  if {$gate ni $found} {
    puts "FAIL  gate $gate: no timed path from $::env(GATE_PORTS) to its enable"
    set failed 1
  }
}
if {[llength $found] == 0} {
  puts "FAIL  gate: no clock gate enable is reached from $::env(GATE_PORTS)"
  set failed 1
}

# ---------------------------------------------------------------- payload banks

# Each slot's payload bits of the input register, which an enable taken
# straight from the slot's take bit would gate. The margin is the group
# gate's required time less the take bit's arrival at the output of its
# first cell, the worse of rise and fall, so it holds for a gate clocked
# where the group gate is, before the wire to it.
set slots        6
set uop_bits     92
set header_bits  28
set bank         u_input.uop_q
set bank_clock   CLK
set take         grp_take
set group_gate   [lindex $::env(GATE_REQUIRED) 0]

puts $report ""
puts $report [format "%-5s %-30s %-12s %8s %8s  %-30s" slot "payload bank" "take port" arrival margin \
                "bank registers (n mean min max)"]
for {set slot 0} {$slot < $slots} {incr slot} {
  set first [expr {$uop_bits * $slot + $header_bits}]
  set last  [expr {$uop_bits * ($slot + 1) - 1}]
  set middles {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    set cells [get_cells "$bank\\\[$bit\\\]*"]
    if {[llength $cells] != 1} {
      puts "FAIL  bank $bank\[$bit\]: [llength $cells] registers match"
      set failed 1
      continue
    }
    set middle [clock_middle [get_pins [get_full_name $cells]/$bank_clock]]
    if {$middle eq ""} {
      puts "FAIL  bank $bank\[$bit\]: no clock arrives"
      set failed 1
      continue
    }
    lappend middles $middle
  }
  set port "$take\[$slot\]"
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || ![dict exists $required $group_gate]} {
    puts "FAIL  bank slot $slot: no port $port or no required time at $group_gate"
    set failed 1
    continue
  }
  set net [$bterm getNet]
  set arrivals {}
  set margins {}
  foreach iterm [$net getITerms] {
    foreach other [[$iterm getInst] getITerms] {
      if {![$other isOutputSignal]} {
        continue
      }
      set pin [get_pins "[[$other getInst] getName]/[[$other getMTerm] getName]"]
      foreach edge [dict keys [dict get $required $group_gate]] {
        set arrival [get_property $pin arrival_max_$edge]
        lappend arrivals $arrival
        lappend margins [expr {[dict get $required $group_gate $edge] - $arrival}]
      }
    }
  }
  if {[llength $arrivals] == 0} {
    puts "FAIL  bank slot $slot: no cell behind $port"
    set failed 1
    continue
  }
  puts $report [format "%-5d %-30s %-12s %8.1f %8.1f  %s" $slot "$bank\[$first:$last\]" $port \
                  [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::min {*}$margins] [spread $middles]]
}
close $report

set report [open $::env(REPORT)]
puts [read $report]
close $report
if {$failed} {
  error "clock gate report: a path or register is missing"
}
puts "gates: [llength $found] reached from $::env(GATE_PORTS)"
