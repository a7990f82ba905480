# Threshold-voltage swap for leakage

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
set ::start [clock seconds]

proc say {text} {
  puts [format "vt_swap: %s (%d s)" $text [expr {[clock seconds] - $::start}]]
}

# default the settings that corners.tcl reads for repair only, so the script also runs outside make
foreach {name value} {DONT_USE "" MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M6 CLOCK_MIN_LAYER M5} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
# the level's corners: the lane's by default, the top's with CORNERS_TCL
set corners [expr {[info exists ::env(CORNERS_TCL)] ? [file normalize $::env(CORNERS_TCL)] \
  : [file normalize [file dirname [info script]]/../lane/corners.tcl]}]

# read the database and see whether its signal nets are routed in detail
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Extract as the final report does, or estimate from placement without routing. The
# extraction goes through a SPEF because annotation from SPEF survives swapMaster,
# while the estimator drops a swapped cell's nets and must be run again after each
# batch. The constraints are read again once the SPEF is in, so that the port budgets
# see the routed tree.
set spef [file rootname $::env(OUT_ODB)].rcx.spef
if {$routed} {
  say "extracting parasitics of the routed database"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  source $corners
  read_spef $spef
  source $corners
} else {
  source $corners
  say "no detailed routing, estimating parasitics from placement"
  estimate_parasitics -placement
}

proc refresh_parasitics {} {
  if {!$::routed} {
    estimate_parasitics -placement
  }
}

set ss [sta::find_scene SS]
set ff [sta::find_scene FF]

# standard cells by flavour, counted as the SLVT share check counts them
proc flavour_counts {} {
  set counts {SL 0 L 0 R 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
      dict incr counts $flavour
    }
  }
  return $counts
}

# measure leakage at SS without the SRAMs, SS setup, FF hold and the SLVT share
proc measure {label} {
  set power [sta::design_power $::ss]
  set leakage [expr {([lindex $power 2] - [lindex $power 18] - [lindex $power 22]) * 1e3}]
  set macro [expr {[lindex $power 18] * 1e3}]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $::ss max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $::ff min]]
  set ss_hold [sta::time_sta_ui [sta::worst_slack_scene $::ss min]]
  set counts [flavour_counts]
  set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
  set slvt [expr {100.0 * [dict get $counts SL] / $total}]
  say [format "%s: cell leakage at SS %.4f mW (SRAMs %.4f mW apart)" $label $leakage $macro]
  say [format "%s: SS setup %.1f ps, tns %.1f ps, FF hold %.1f ps, SS hold %.1f ps" $label $setup $tns $hold $ss_hold]
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  say [format "%s: %d cells, SLVT %.1f%%, LVT %.1f%%, RVT %.1f%%, %d slew and capacitance violations" \
    $label $total $slvt [expr {100.0 * [dict get $counts L] / $total}] [expr {100.0 * [dict get $counts R] / $total}] $limits]
  return [dict create leakage $leakage setup $setup tns $tns hold $hold slvt $slvt limits $limits]
}

# time shift hold with the scan enable held, as the final report does, and return to func
proc shift_hold {label} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $::ff min]]
  say [format "%s: shift FF hold %.1f ps" $label $hold]
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  return $hold
}

set before [measure before]
set shift_before [shift_hold before]

# Cells on the scan paths only are traced as buffer and inverter trees from the test
# inputs, and back from the scan outputs. Their func slack is unconstrained, and shift hold needs them.
set scan_only {}
set nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [regexp {^(scan_in|scan_en|test_mode)} [$bterm getName]]} {
    lappend nets [$bterm getNet]
  }
}
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      dict set scan_only [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      break
    }
    dict set scan_only [$driver getName] 1
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}
say "[dict size $scan_only] scan-only buffers and inverters kept"

# Candidates are core cells below RVT. Clock tree cells, clock gates, ties, physical
# cells, SRAMs and blocks are kept. A cell that carries a clock on any pin is a clock
# cell, apart from a flop's clock pin. Flops are swapped by default, because the LVT
# scan flops are about a third of the lane's cell leakage and their paths are judged
# like any other (clock-to-output from Q, setup time at D).
set swap_flops [expr {[info exists ::env(VT_SWAP_FLOPS)] ? $::env(VT_SWAP_FLOPS) : 1}]
set candidates {}
set eligible {}
set kept {block 0 physical 0 clock 0 gate 0 tie 0 scan 0 flop 0 rvt 0 fixed 0}
foreach cell [get_cells -hierarchical *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  if {[$master isBlock]} {
    dict incr kept block
    continue
  }
  if {[$master getType] ne "CORE"} {
    dict incr kept physical
    continue
  }
  if {![regexp {^(.+)_ASAP7_75t_(SL|L|R)$} $master_name -> base flavour] || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    dict incr kept physical
    continue
  }
  if {[string match ICG* $master_name]} {
    dict incr kept gate
    continue
  }
  if {[regexp {^TIE(HI|LO)} $master_name]} {
    dict incr kept tie
    continue
  }
  if {[dict exists $scan_only $name]} {
    dict incr kept scan
    continue
  }
  if {[$inst isDoNotTouch] || [$inst isFixed]} {
    dict incr kept fixed
    continue
  }
  set sequential [$master isSequential]
  if {$sequential && !$swap_flops} {
    dict incr kept flop
    continue
  }
  set clocked 0
  foreach pin [get_pins -of_objects $cell] {
    if {[llength [get_property $pin clocks]] && !($sequential && [get_property $pin is_register_clock])} {
      set clocked 1
      break
    }
  }
  if {$clocked} {
    dict incr kept clock
    continue
  }
  # every cell that passes the filters above may take a lower flavour in the repair
  # below; only those below RVT are candidates for the leakage swap
  lappend eligible $name
  if {$flavour eq "R"} {
    dict incr kept rvt
  } else {
    lappend candidates $name
  }
  set ::sta_cell($name) $cell
  set ::cell_inst($name) $inst
  set ::cell_base($name) $base
  set ::cell_flavour($name) $flavour
  set ::cell_original($name) $flavour
}
say "[llength $candidates] candidates, kept: $kept"

# worst setup slack of any path through a cell, over its pins
proc cell_slack {name} {
  set worst 1e30
  foreach pin [get_pins -of_objects $::sta_cell($name)] {
    set slack [get_property $pin slack_max]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# move a cell to another flavour of the same footprint, once both corners have its view
set higher {SL L L R}
set lower {L SL R L}
proc set_flavour {name flavour} {
  set target $::cell_base($name)_ASAP7_75t_$flavour
  if {![info exists ::target_master($target)]} {
    set master [[ord::get_db] findMaster $target]
    set ::target_master($target) [expr {[llength [get_lib_cells -quiet */$target]] >= 2 ? $master : "NULL"}]
  }
  if {$::target_master($target) eq "NULL"} {
    return 0
  }
  $::cell_inst($name) swapMaster $::target_master($target)
  set ::cell_flavour($name) $flavour
  return 1
}

# Swap in rounds from the largest slack down to the margin, one flavour step a round.
# After each round every swapped cell whose paths fell below the margin steps back one
# flavour and is not tried again.
set margin [expr {[info exists ::env(VT_MARGIN)] ? $::env(VT_MARGIN) : 20}]
set thresholds {}
foreach value {400 250 160 110 80 60 45 35 28} {
  if {$value > $margin} {
    lappend thresholds $value
  }
}
lappend thresholds $margin
set frozen {}
set swapped {}
set undone 0
foreach threshold $thresholds {
  set moved {}
  set chosen {}
  foreach name $candidates {
    if {$::cell_flavour($name) ne "R" && ![dict exists $frozen $name] && [cell_slack $name] >= $threshold} {
      lappend chosen $name
    }
  }
  foreach name $chosen {
    if {[set_flavour $name [dict get $higher $::cell_flavour($name)]]} {
      lappend moved $name
      dict set swapped $name 1
    }
  }
  refresh_parasitics

  # step back whatever broke the margin, until nothing does
  set reverted 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set broken {}
    foreach name [dict keys $swapped] {
      if {$::cell_flavour($name) ne $::cell_original($name) && [cell_slack $name] < $margin} {
        lappend broken $name
      }
    }
    if {![llength $broken]} {
      break
    }
    foreach name $broken {
      set_flavour $name [dict get $lower $::cell_flavour($name)]
      dict set frozen $name 1
    }
    refresh_parasitics
    incr reverted [llength $broken]
  }
  incr undone $reverted
  say [format "round at %s ps: %d swapped, %d stepped back, SS setup %.1f ps" $threshold [llength $moved] $reverted \
    [sta::time_sta_ui [sta::worst_slack_scene $ss max]]]
}

# Put back the drivers of nets that now break a slew or capacitance limit, since the
# higher flavours drive more weakly. The violators are read from the check report.
set weak 0
for {set pass 0} {$pass < 3} {incr pass} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set name [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName]
      if {[dict exists $swapped $name] && $::cell_flavour($name) ne $::cell_original($name)} {
        dict set drivers $name 1
      }
    }
  }
  if {![dict size $drivers]} {
    break
  }
  foreach name [dict keys $drivers] {
    set_flavour $name $::cell_original($name)
  }
  refresh_parasitics
  incr weak [dict size $drivers]
}
say "$weak swapped drivers restored for slew and capacitance"

# Hold is not expected to worsen, since higher flavours only slow cells, but a flop's
# own hold time and its clock pin load do change. Put back any swapped cell on a path
# that now misses FF hold by more than before.
set hold_floor [expr {min(0.0, [dict get $before hold])}]
set short {}
foreach name [dict keys $swapped] {
  if {$::cell_flavour($name) eq $::cell_original($name)} {
    continue
  }
  set worst 1e30
  foreach pin [get_pins -of_objects $::sta_cell($name)] {
    set worst [expr {min($worst, [get_property $pin slack_min])}]
  }
  if {$worst < $hold_floor} {
    lappend short $name
  }
}
foreach name $short {
  set_flavour $name $::cell_original($name)
}
refresh_parasitics
say "[llength $short] swapped cells restored for hold"

# Threshold repair (VT_REPAIR = 1): on a routed database the swap changes no wire, so a
# setup or slew miss left by the route can be repaired here without routing again. Every
# eligible cell on a path below VT_REPAIR_MARGIN at SS steps down one flavour (R to L, L to
# SL), round by round, and the drivers of pins over a slew or capacitance limit step down
# likewise. A cell stepped down that then misses FF hold (func or shift) by more than
# before steps back and is not tried again. Misses that no step can reach are named.
if {[info exists ::env(VT_REPAIR)] && $::env(VT_REPAIR)} {
  set repair_margin [expr {[info exists ::env(VT_REPAIR_MARGIN)] ? $::env(VT_REPAIR_MARGIN) : 5}]
  set eligible_set {}
  foreach name $eligible {
    dict set eligible_set $name 1
  }
  set stepped {}
  proc step_down {name} {
    set next [dict get {R L L SL SL {}} $::cell_flavour($name)]
    if {$next eq "" || ![set_flavour $name $next]} {
      return 0
    }
    dict set ::swapped $name 1
    dict set ::stepped $name 1
    return 1
  }
  # slew and capacitance violators' drivers, from the check report as above
  proc limit_drivers {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set drivers {}
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin_name]} {
        continue
      }
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        dict set drivers [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName] 1
      }
    }
    return [dict keys $drivers]
  }
  # a stepped cell on a path below this FF hold slack (ps) steps back
  set hold_floor_repair [expr {[info exists ::env(VT_REPAIR_HOLD_FLOOR)] ? $::env(VT_REPAIR_HOLD_FLOOR) : 1}]
  set held {}
  for {set round 1} {$round <= 6} {incr round} {
    set chosen {}
    set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $repair_margin -sort_by_slack]
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
        if {[dict exists $eligible_set $name] && ![dict exists $held $name]} {
          dict set chosen $name 1
        }
      }
    }
    foreach name [limit_drivers] {
      if {[dict exists $eligible_set $name] && ![dict exists $held $name]} {
        dict set chosen $name 1
      }
    }
    set moved 0
    foreach name [dict keys $chosen] {
      incr moved [step_down $name]
    }
    # step back what now misses FF hold, func and shift
    set short {}
    foreach mode {func shift} {
      if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
        set_case_analysis 1 [get_ports scan_en]
        unset_case_analysis [get_ports test_mode]
      }
      foreach name [dict keys $stepped] {
        if {$::cell_flavour($name) eq $::cell_original($name)} {
          continue
        }
        foreach pin [get_pins -of_objects $::sta_cell($name)] {
          set slack [get_property $pin slack_min]
          if {$slack ne "" && $slack < $hold_floor_repair} {
            dict set short $name 1
            break
          }
        }
      }
      if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
        set_case_analysis 0 [get_ports {scan_en test_mode}]
      }
    }
    foreach name [dict keys $short] {
      set_flavour $name [dict get $higher $::cell_flavour($name)]
      dict set held $name 1
    }
    say [format "repair round %d: %d paths below %s ps, %d cells stepped down, %d stepped back for hold, SS setup %.1f ps, %d slew and capacitance violations" \
      $round [llength $paths] $repair_margin $moved [dict size $short] [sta::time_sta_ui [sta::worst_slack_scene $ss max]] \
      [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]
    if {$moved == 0} {
      break
    }
  }
  foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
    say [format "repair: still missing: %s at %.1f ps" [get_full_name [get_property $path endpoint]] \
      [get_property $path slack]]
  }
  # a driver that is no candidate (a lane, a bank, a clock cell) has no flavour of its own here
  foreach name [limit_drivers] {
    set flavour [expr {[info exists ::cell_flavour($name)] ? $::cell_flavour($name) : "not swapped"}]
    say "repair: still over a slew or capacitance limit: net driven by $name ($flavour)"
  }
}

# tally the swaps by original and final flavour
set moves {}
set flops 0
foreach name [dict keys $swapped] {
  if {$::cell_flavour($name) ne $::cell_original($name)} {
    dict incr moves "$::cell_original($name) to $::cell_flavour($name)"
    incr flops [[$::cell_inst($name) getMaster] isSequential]
  }
}
say "swaps: $moves, $flops of them flops, $undone stepped back over the margin"

set after [measure after]
set shift_after [shift_hold after]

# summary table
puts [format "%-28s %12s %12s" "" before after]
puts [format "%-28s %12.4f %12.4f" "cell leakage at SS (mW)" [dict get $before leakage] [dict get $after leakage]]
puts [format "%-28s %12.1f %12.1f" "SS setup (ps)" [dict get $before setup] [dict get $after setup]]
puts [format "%-28s %12.1f %12.1f" "SS setup tns (ps)" [dict get $before tns] [dict get $after tns]]
puts [format "%-28s %12.1f %12.1f" "FF hold (ps)" [dict get $before hold] [dict get $after hold]]
puts [format "%-28s %12.1f %12.1f" "shift FF hold (ps)" $shift_before $shift_after]
puts [format "%-28s %12.1f %12.1f" "SLVT share (%)" [dict get $before slvt] [dict get $after slvt]]
puts [format "%-28s %12d %12d" "slew and cap violations" [dict get $before limits] [dict get $after limits]]

# Apply the swaps to a fresh copy of the input, because extraction drops the router's
# patches from the session's wires, and write it with its DEF for the GDS.
set out_db [odb::dbDatabase_create]
odb::read_db $out_db $::env(IN_ODB)
set out_block [[$out_db getChip] getBlock]
set applied 0
foreach name [dict keys $swapped] {
  if {$::cell_flavour($name) eq $::cell_original($name)} {
    continue
  }
  set inst [$out_block findInst $name]
  set master [$out_db findMaster $::cell_base($name)_ASAP7_75t_$::cell_flavour($name)]
  if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
    error "vt_swap: cannot move $name to $::cell_base($name)_ASAP7_75t_$::cell_flavour($name)"
  }
  incr applied
}
odb::write_db $out_db $::env(OUT_ODB)
odb::write_def $out_block [file rootname $::env(OUT_ODB)].def
file delete $spef
say "$applied swaps written to $::env(OUT_ODB) and [file rootname $::env(OUT_ODB)].def"
