# rec_top routing

# With RESUME = 1 the stage starts again from its globally routed database, and with
# RESUME = droute from its detailed route, for the steps after it. RESUME = more starts
# from the detailed route as well and routes ROUTE_ITERATIONS more passes on its wires.
set resume [expr {[info exists ::env(RESUME)] ? $::env(RESUME) : 0}]
set report $::env(REPORT)
if {$resume eq "droute" || $resume eq "more"} {
  read_db $report.droute.odb
} elseif {$resume} {
  read_db $::env(GRT_ODB)
} else {
  read_db $::env(IN_ODB)
}
set ::clock_tree_built 1
source [file dirname [info script]]/corners.tcl

if {$resume eq "0"} {
  # Take the tree builder's rules off its own nets and keep the trunk's. The builder puts a
  # rule of twice the spacing on 240 nets of the local trees, and with those on, a congested
  # global route gives rules up a net at a time, each after a full round of congestion
  # iterations, or stops on GRT-0228.
  set block [ord::get_db_block]
  set trunk_rule [$block findNonDefaultRule clock_trunk]
  set trunk_nets 0
  set builder_nets 0
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
      continue
    }
    if {$rule eq $trunk_rule} {
      incr trunk_nets
    } else {
      $net setNonDefaultRule NULL
      incr builder_nets
    }
  }
  puts "route: trunk rule kept on $trunk_nets nets, builder rules taken off $builder_nets nets"

  # Narrow the trunk's spacing to the one the layers ask of wide wires, so that a trunk wire
  # takes three tracks in the global route rather than four. With four, the router gave up the
  # rule on two trunk nets in two rounds of congestion iterations. With three it still gives it
  # up on clock_trunk_2_out (GRT-0273) after the first round, but only in its own cost: the
  # net keeps the rule in the database, so the estimate and the detailed route use its width.
  if {$trunk_rule ne "NULL"} {
    set tech [[ord::get_db] getTech]
    foreach layer [$tech getLayers] {
      set layer_rule [$trunk_rule getLayerRule $layer]
      if {$layer_rule ne "NULL" && [$layer_rule getWidth] > [$layer getWidth]} {
        $layer_rule setSpacing [expr {round($::env(TRUNK_ROUTE_SPACING) * [$block getDbUnitsPerMicron])}]
      }
    }
  }

  # route globally; M8 and M9 carry only the power grid
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)

  # With STRIP_ADJUSTMENT the router counts that share of the strips' tracks on STRIP_LAYERS
  # as taken, so that long wires cross the bank row on M6 rather than along the strips
  # (flow/top/backend.mk, TOP_STRIP_ADJUSTMENT).
  if {[info exists ::env(STRIP_ADJUSTMENT)] && $::env(STRIP_ADJUSTMENT) > 0} {
    set dbu [$block getDbUnitsPerMicron]
    set banks {}
    set lanes {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {$master eq "fakeram7_256x256"} { lappend banks [$inst getBBox] }
      if {$master eq "rec_lane"} { lappend lanes [$inst getBBox] }
    }
    set row_y0 [tcl::mathfunc::min {*}[lmap box $banks {$box yMin}]]
    set row_y1 [tcl::mathfunc::max {*}[lmap box $banks {$box yMax}]]
    set south [tcl::mathfunc::max {*}[lmap box $lanes {expr {[$box yMax] <= $row_y0 ? [$box yMax] : -1}}]]
    set north [tcl::mathfunc::min {*}[lmap box $lanes {expr {[$box yMin] >= $row_y1 ? [$box yMin] : 1e12}}]]
    set x0 [tcl::mathfunc::min {*}[lmap box $lanes {$box xMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $lanes {$box xMax}]]
    foreach {y0 y1} [list $south $row_y0 $row_y1 $north] {
      set region [lmap value [list $x0 $y0 $x1 $y1] {expr {$value / double($dbu)}}]
      foreach layer $::env(STRIP_LAYERS) {
        set_global_routing_region_adjustment $region -layer $layer -adjustment $::env(STRIP_ADJUSTMENT)
      }
      puts [format "route: strip (%.2f, %.2f) to (%.2f, %.2f) adjusted by %s on %s" {*}$region \
        $::env(STRIP_ADJUSTMENT) $::env(STRIP_LAYERS)]
    }
  }
  # With HOP_ADJUSTMENT the router counts that share of HOP_LAYERS' tracks as taken over the
  # first HOP_REACH um of pair 0's east bank beside pin channel 0, across the bank row. There
  # the gather chain's hops from pair 1 and the chain's wires to the crossbar, all on M6, step
  # to the heights of their cells in the channel on M5. On run top_38's global route 244 of
  # the M5 guides between y 140 and 190 um over pair 0's east bank lay in its first 10 um, and
  # 37 in the next 10; the detailed route's markers stayed there from the third pass (79) to
  # the last (55), on M6 between the hops, on V5 and V6.
  if {[info exists ::env(HOP_ADJUSTMENT)] && $::env(HOP_ADJUSTMENT) > 0} {
    set dbu [$block getDbUnitsPerMicron]
    set east_bank ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeram7_256x256" && [regexp {^g_pair\\?\[0\\?\]} [$inst getName]] \
          && [$inst getOrient] ne "MY"} {
        set east_bank [$inst getBBox]
      }
    }
    if {$east_bank eq ""} {
      puts "route: no east bank of pair 0 for the hop adjustment"
      exit 1
    }
    set region [list [expr {[$east_bank xMin] / double($dbu)}] [expr {[$east_bank yMin] / double($dbu)}] \
      [expr {[$east_bank xMin] / double($dbu) + $::env(HOP_REACH)}] [expr {[$east_bank yMax] / double($dbu)}]]
    foreach layer $::env(HOP_LAYERS) {
      set_global_routing_region_adjustment $region -layer $layer -adjustment $::env(HOP_ADJUSTMENT)
    }
    puts [format "route: hops beside pin channel 0, (%.2f, %.2f) to (%.2f, %.2f) adjusted by %s on %s" {*}$region \
      $::env(HOP_ADJUSTMENT) $::env(HOP_LAYERS)]
  }
  pin_access
  # A route that keeps some overflow goes on to detailed routing, which clears
  # small overflow by itself and reports what is left, rather than stopping here.
  # With ROUTE_GRT_OPTIONS the router gives the nets of worst slack precedence and their
  # layers by resistance (flow/top/backend.mk, TOP_ROUTE_GRT_OPTIONS).
  set grt_options [expr {[info exists ::env(ROUTE_GRT_OPTIONS)] ? $::env(ROUTE_GRT_OPTIONS) : ""}]
  global_route -verbose -allow_congestion -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
    -congestion_report_file $report.congestion.rpt {*}$grt_options
  estimate_parasitics -global_routing
  source [file dirname [info script]]/corners.tcl
  report_corners "route: global route"

  # repair hold with margin; where the resizer stops at its buffer limit (RSZ-0060) the stage
  # goes on with what it inserted, and the final report shows the hold that is left
  proc hold_repair {mode} {
    if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN)} message]} {
      puts "warning: hold repair in $mode stopped: $message"
    }
  }

  # repair setup, then hold in func and shift
  # With HOLD_REPAIR at 0 hold is left to the routed database's corner-by-corner
  # ECO, for the reason given in the tree repair stage.
  set test_inputs [get_ports {scan_en test_mode}]
  # With ROUTE_REPAIR_DESIGN = 1 slew and capacitance are repaired first, on the
  # global route's wires, for long nets that the detours lengthened, aiming ROUTE_SLEW_MARGIN
  # percent under the limits. Without it no stage after the tree repaired slew: sign-off read
  # 299 pins over the 320 ps limit at SS on run top_42's route (up to 491.7 ps, most of them on
  # the egress's merge wires and the gather chain's last hops), and the global route's
  # estimate agrees with the extraction's wire capacitance within 1% over all signal nets
  # (run top_40, flow/top/rc_scale.tcl).
  if {[info exists ::env(ROUTE_REPAIR_DESIGN)] && $::env(ROUTE_REPAIR_DESIGN)} {
    set slew_margin [expr {[info exists ::env(ROUTE_SLEW_MARGIN)] ? $::env(ROUTE_SLEW_MARGIN) : 0}]
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
    report_corners "route: slew and capacitance repaired at global route"
  }
  # ROUTE_SETUP_MARGIN (ps) is what the repair aims above zero, for what the detailed route
  # and the extraction take off: on run top_38 the global route's estimate after its repair
  # read -21.1 ps at SS and sign-off's extraction of the detailed route -159.8 ps.
  set route_margin [expr {[info exists ::env(ROUTE_SETUP_MARGIN)] ? $::env(ROUTE_SETUP_MARGIN) : 0}]
  repair_timing -setup -skip_pin_swap -setup_margin $route_margin -repair_tns $::env(REPAIR_TNS)
  if {![info exists ::env(HOLD_REPAIR)] || $::env(HOLD_REPAIR)} {
    hold_repair func
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    hold_repair shift
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 0 $test_inputs
  }

  # legalize the new cells and route their nets; with GRT_AFTER_REPAIR = full the whole
  # design is routed globally again, because on run 14 the incremental update of the nets
  # that legalization had moved ran over 75 minutes in maze routing
  if {[info exists ::env(GRT_AFTER_REPAIR)] && $::env(GRT_AFTER_REPAIR) eq "full"} {
    detailed_placement -max_displacement {500 240}
    global_route -verbose -allow_congestion -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
      -congestion_report_file $report.congestion_repair.rpt {*}$grt_options
  } else {
    global_route -start_incremental
    detailed_placement -max_displacement {500 240}
    global_route -end_incremental -congestion_report_file $report.congestion_repair.rpt
  }
  global_connect
  estimate_parasitics -global_routing
  report_corners "route: repaired at global route"

  # keep the globally routed database, so a failed detailed route restarts from here
  write_db $::env(GRT_ODB)
}

# With ROUTE_STOP = grt the stage ends at its global route, to judge a change there.
if {[info exists ::env(ROUTE_STOP)] && $::env(ROUTE_STOP) eq "grt"} {
  puts "route: stopped after global routing, as ROUTE_STOP asks"
  exit
}

# route in detail, with pin access on M1; with SPLIT_GUIDES the long guides are cut first, so
# that the router's guides-tiles passes get workers of that length (flow/top/split_guides.tcl)
if {$resume ne "droute"} {
  if {[info exists ::env(SPLIT_GUIDES)] && $::env(SPLIT_GUIDES) > 0} {
    source [file dirname [info script]]/split_guides.tcl
    split_guides $::env(SPLIT_GUIDES)
  }
  detailed_route -output_drc $report.drc.rpt -drc_report_iter_step 1 -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

  # keep the detailed route, so that a failure in the steps after it loses no routing
  write_db $report.droute.odb
}

# check antennas; the kit's technology LEF has no antenna rules, so this finds none by construction
check_antennas -report_file $report.antenna.rpt

# fill every row
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# write the database and DEF before extraction, which drops the router's patches
write_db $::env(OUT_ODB)
write_def [file rootname $::env(OUT_ODB)].def
