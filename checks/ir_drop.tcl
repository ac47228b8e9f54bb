# -----------------------------------------------------------------------------
# ir_drop.tcl  Static IR drop of one level at the test condition
# -----------------------------------------------------------------------------

source $::env(CHECK_DIR)/common.tcl

set level     $::env(LEVEL)
set stage     $::env(STAGE)
set out_dir   $::env(OUT_DIR)
set partition wiq_cluster

# ---------------------------------------------------------------- condition

# The specification's condition: 1.25 times the at-speed capture power with
# half of the flops toggling, and fixed SRAM powers in place of the Liberty's.
set condition(scale)          1.25
set condition(flop_activity)  0.5
set condition(input_activity) 0.5
set condition(corner)         typical
set condition(supply_v)       0.70
set sram_mw(fakeregfile_64x64) 1.5
set sram_mw(fakeregfile_32x46) 1.0

# Each level's share of the 3% limit, from the locked limits file
set limits [open signoff/$level.limits.toml]
regexp {ir_drop_pct\s*=\s*([0-9.]+)} [read $limits] -> limit_pct
close $limits

# M8 and M9 carry no resistance in the kit's layer values. These are the
# extraction rules' figures.
set upper_layers {M8 8.4e-3 M9 8.9e-3}

# The top's M7 straps land on each partition's M6 supply pins every 5.4 um
# per rail, so the partition is fed at that pitch along each pin.
set pin_feed_pitch 5.4

# Each bump feeds its rail at the crossings of that rail's 2 um M8 and M9
# straps under its pad, each a square of the strap's width.
set bump_size 2.0

# Centres of the vias from M6 up to M7 of a net inside a box, in database units
proc landing_sites {net x0 y0 x1 y1} {
  set sites {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "M6"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        lappend sites [list $x $y]
      }
    }
  }
  return $sites
}

# A probe is a small block whose only pin, on M6, lies on one landing. Its
# views come from a LEF written here.
proc place_probe {net name x y} {
  set db [ord::get_db]
  if {[$db findMaster ir_probe_$net] eq "NULL"} {
    set path $::out_dir/ir_probes.lef
    set lef [open $path w]
    puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
    foreach supply {VDD VSS} use {POWER GROUND} {
      puts $lef "MACRO ir_probe_$supply\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 0.064 BY 0.064 ;"
      puts $lef "  PIN $supply\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
      puts $lef "        RECT 0 0 0.064 0.064 ;\n    END\n  END $supply\nEND ir_probe_$supply"
    }
    puts $lef "END LIBRARY"
    close $lef
    read_lef -library $path
  }
  set block [ord::get_db_block]
  set half [expr {round(0.032 * [$block getDbUnitsPerMicron])}]
  set probe [odb::dbInst_create $block [$db findMaster ir_probe_$net] $name]
  $probe setOrigin [expr {$x - $half}] [expr {$y - $half}]
  $probe setPlacementStatus FIRM
  [$probe findITerm $net] connect [$block findNet $net]
  return $probe
}

run_check ir {
  file mkdir $out_dir
  puts "ir: $level at stage $stage ($::env(DESIGN))"

  read_libraries $condition(corner)
  read_db $::env(DESIGN)
  read_sdc $::env(SDC_DIR)/capture.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach {layer resistance} $upper_layers {
    if {[[ord::get_db_tech] findLayer $layer] ne "NULL"} {
      set_layer_rc -layer $layer -resistance $resistance
    }
  }

  # Cells of a global placement are off their rails. They are legalized in
  # this session alone, so that the grid reaches them.
  if {$stage eq "place"} {
    detailed_placement
    puts "note  ir/stage  global placement legalized in this session only, figures are estimates"
  }
  estimate_parasitics -placement

  # ---------------------------------------------------------------- test case
  if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
    puts "ir: test case $::env(FAULT)"
    source $::env(FAULT)
  }

  # ---------------------------------------------------------------- activity

  set flop_outputs {}
  foreach register [all_registers -edge_triggered -cells] {
    foreach pin [get_pins -of_objects $register -filter "direction==output"] {
      lappend flop_outputs $pin
    }
  }
  if {[llength $flop_outputs] == 0} {
    error "no flop outputs found"
  }
  set_power_activity -input -activity $condition(input_activity) -duty 0.5
  set_power_activity -pins $flop_outputs -activity $condition(flop_activity) -duty 0.5
  puts [format "ir: %d flop outputs at activity %.2f" [llength $flop_outputs] $condition(flop_activity)]

  report_power

  # ---------------------------------------------------------------- instance powers

  # The top counts each partition with the power of the partition's own run.
  if {$level ne $partition} {
    set power_file [open $::env(PARTITION_POWER)]
    regexp {capture_power_w\s+(\S+)} [read $power_file] -> ::partition_w
    close $power_file
    puts [format "ir: each partition draws %.3f mW, from %s" [expr {1e3 * $::partition_w}] $::env(PARTITION_POWER)]
  }

  set corner [sta::cmd_corner]
  set cell_w   0.0
  set sram_w   0.0
  set block_w  0.0
  set counted  0
  set partitions {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$inst getName]
    set master_name [$master getName]
    if {[info exists sram_mw($master_name)]} {
      set power [expr {$sram_mw($master_name) * 1e-3}]
      set sram_w [expr {$sram_w + $power}]
    } elseif {$master_name eq $partition} {
      set block_w [expr {$block_w + $::partition_w}]
      lappend partitions $inst
      set_pdnsim_inst_power -inst $name -power 0.0
      continue
    } else {
      set sta_inst [sta::find_instance $name]
      if {$sta_inst eq "NULL" || $sta_inst eq ""} {
        continue
      }
      set power [lindex [sta::instance_power $sta_inst $corner] 3]
      set cell_w [expr {$cell_w + $power}]
    }
    set_pdnsim_inst_power -inst $name -power [expr {$condition(scale) * $power}]
    incr counted
  }

  # ---------------------------------------------------------------- partition landings

  # A partition's current enters the top's grid where the top's M7 straps
  # land on its M6 pins. The analysis would draw it from one node of the
  # instance, so each landing gets a one-pin probe, made in this session only,
  # that draws an equal share of it.
  foreach inst $partitions {
    set box [$inst getBBox]
    foreach net {VDD VSS} {
      set landings [landing_sites $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[llength $landings] == 0} {
        error "no M7 strap lands on the $net pins of [$inst getName]"
      }
      set share [expr {$condition(scale) * $::partition_w / [llength $landings]}]
      set index 0
      foreach site $landings {
        set probe [place_probe $net "ir_landing_[$inst getName]_${net}_$index" {*}$site]
        set_pdnsim_inst_power -inst [$probe getName] -power $share
        incr index
      }
      puts [format "ir: %s draws from %d landings on %s, %.2f uA each" [$inst getName] [llength $landings] $net \
        [expr {1e6 * $share / $condition(supply_v)}]]
    }
  }

  set capture_w [expr {$cell_w + $sram_w + $block_w}]
  puts [format "ir: capture power %.3f mW (cells %.3f, SRAMs %.3f, partitions %.3f) on %d instances" \
    [expr {1e3 * $capture_w}] [expr {1e3 * $cell_w}] [expr {1e3 * $sram_w}] [expr {1e3 * $block_w}] $counted]
  puts [format "ir: condition %.2f x capture power = %.3f mW" $condition(scale) \
    [expr {1e3 * $condition(scale) * $capture_w}]]
  if {$cell_w <= 0.0} {
    error "the cells draw no power"
  }

  # A partition's unscaled power is written for the top, which counts each
  # copy with it.
  set power_file [open $out_dir/capture_power.txt w]
  puts $power_file [format "capture_power_w %.6e" $capture_w]
  puts $power_file "stage $stage"
  close $power_file

  # ---------------------------------------------------------------- sources

  foreach net {VDD VSS} {
    set volts [expr {$net eq "VDD" ? $condition(supply_v) : 0.0}]
    set sources [open $out_dir/sources_$net.txt w]
    set count 0
    if {$level eq $partition} {
      set bterm [$block findBTerm $net]
      if {$bterm eq "NULL"} {
        error "no $net pin"
      }
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne "M6"} {
            continue
          }
          set x0 [microns [$box xMin]]
          set x1 [microns [$box xMax]]
          set y  [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
          set width [expr {[microns [$box yMax]] - [microns [$box yMin]]}]
          for {set x [expr {$x0 + $pin_feed_pitch / 2}]} {$x < $x1} {set x [expr {$x + $pin_feed_pitch}]} {
            puts $sources [format "%.3f, %.3f, %.3f, %.4f" $x $y $width $volts]
            incr count
          }
        }
      }
    } else {
      set bumps [open $::env(BUMPS)]
      foreach line [split [read $bumps] "\n"] {
        if {[llength $line] == 4 && [lindex $line 0] eq $net} {
          lassign $line - layer x y
          puts $sources [format "%.3f, %.3f, %.3f, %.4f" $x $y $bump_size $volts]
          incr count
        }
      }
      close $bumps
    }
    close $sources
    if {$count == 0} {
      error "no sources for $net"
    }
    puts "ir: $net fed at $count points"
  }

  # ---------------------------------------------------------------- analysis

  set limit_mv [expr {10.0 * $limit_pct * $condition(supply_v)}]
  foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $condition(supply_v) : 0.0}]
    set voltages $out_dir/voltage_$net.csv
    file delete $voltages
    analyze_power_grid -net $net -vsrc $out_dir/sources_$net.txt -voltage_file $voltages \
      -error_file $out_dir/grid_$net.txt

    # Worst drop over the instance pins of the net
    set csv [open $voltages]
    set worst 0.0
    set where ""
    set pins 0
    set worst_landing 0.0
    gets $csv
    while {[gets $csv line] >= 0} {
      set fields [split $line ,]
      if {[llength $fields] < 4} {
        continue
      }
      set volts [lindex $fields end]
      if {![string is double -strict $volts]} {
        continue
      }
      incr pins
      set drop [expr {$net eq "VDD" ? $condition(supply_v) - $volts : $volts}]
      if {[string match ir_landing_* [lindex $fields 0]]} {
        set worst_landing [expr {max($worst_landing, $drop)}]
      }
      if {$drop > $worst} {
        set worst $drop
        set where [join [lrange $fields 0 end-1] ,]
      }
    }
    close $csv
    if {$pins == 0} {
      error "no pin voltages for $net in $voltages"
    }
    if {$level ne $partition} {
      puts [format "note  ir/$net  worst drop at the partitions' pins %.2f mV, %.3f%%" \
        [expr {1e3 * $worst_landing}] [expr {100.0 * $worst_landing / $condition(supply_v)}]]
    }
    set drop_mv [expr {1e3 * $worst}]
    set drop_pct [expr {100.0 * $worst / $condition(supply_v)}]
    judge ir/$net [expr {$drop_pct <= $limit_pct}] \
      [format "worst drop %.2f mV, %.3f%% of %.2f V (limit %.1f%%, %.1f mV) over %d pins, at %s; stage %s" \
        $drop_mv $drop_pct $condition(supply_v) $limit_pct $limit_mv $pins $where $stage]
  }
}
