# rec_top placement

source flow/top/views.tcl
read_db $::env(TOP_BUILD)/3_0_regions.odb
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

# constraints and wire models
read_sdc constraints/rec_top.func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# mark the lanes and banks as placed blocks
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# The CRC in the east row end
# Left to the placer, the CRC's 2,856 cells (476 um2) followed the beat bus along the north
# strip from x 20 to 160 um, and 416 of them sat in the 20 x 20 um window at the north mouth
# of pin channel 0, where 127 of top run 31's 199 detailed-route violations lay. The west
# row end already holds the ingress and egress at 54% of its area, so the CRC takes the
# east row end, which was empty; the beat bus runs along the whole bank row for the appends.
# The global placer counts every soft blockage of the core into a region's fixed area (a
# region of 2,271 um2 read 4,489 um2 of fixed area and never converged), so the first pass
# places the CRC with the rest, and a second pass places it alone inside an inclusive region
# once the blockages are off. Held fixed in the row end during the first pass, the CRC's
# cells made that pass diverge twice (GPL-0305), stacked at one point and spread on a grid,
# the second time at an overflow of 0.21; the same grid converged in a separate trial, so
# the first pass is not robust with them held there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank_boxes [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
  $inst getBBox
}]
set lane_boxes [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rec_lane"} continue
  $inst getBBox
}]
set crc_box [list \
  [expr {[tcl::mathfunc::max {*}[lmap box $bank_boxes {$box xMax}]] + round(2.0 * $dbu)}] \
  [tcl::mathfunc::min {*}[lmap box $bank_boxes {$box yMin}]] \
  [tcl::mathfunc::max {*}[lmap box $lane_boxes {$box xMax}]] \
  [tcl::mathfunc::max {*}[lmap box $bank_boxes {$box yMax}]]]
set crc_cells {}
foreach inst [$block getInsts] {
  if {[string match u_crc/* [$inst getName]] && ![[$inst getMaster] isBlock] &&
      [$inst getPlacementStatus] ne "FIRM"} {
    lappend crc_cells $inst
  }
}
if {[llength $crc_cells] == 0} {
  error "place: no CRC cells found"
}
puts [format "place: %d CRC cells for the east row end (%.1f, %.1f) to (%.1f, %.1f)" [llength $crc_cells] \
  {*}[lmap value $crc_box {expr {$value / double($dbu)}}]]

# place globally
# Cells are padded by one site on each side so that repair and the clock tree
# find room next to their drivers. With the pin channels under soft blockages the
# timing-driven placement diverged after its first repair (overflow from 0.22 back to
# 0.98, run 26's first try), so the top places without it (TOP_TIMING_DRIVEN = 0 in
# flow/top/top.mk) and repairs setup after the global placement.
set timing_driven [expr {[info exists ::env(TOP_TIMING_DRIVEN)] ? $::env(TOP_TIMING_DRIVEN) : 1}]
set gpl_args [list -density $::env(TOP_DENSITY) -pad_left 1 -pad_right 1]
if {$timing_driven} { lappend gpl_args -timing_driven }
puts "place: global_placement $gpl_args"
global_placement {*}$gpl_args
write_db $::env(TOP_BUILD)/3_1_global.odb

# take off the soft blockages that keep other logic out of the pin channels (regions.py),
# so that repair and legalization may put buffers beside the channels' own cells
set block [ord::get_db_block]
set channels {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
  }
}
set inside 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      incr inside
      break
    }
  }
}
puts "place: [llength $channels] soft blockages taken off, $inside placed cells inside them"

# second pass: the CRC alone, inside its region, with every other cell held where it is
set crc_region [odb::dbRegion_create $block crc_east]
odb::dbBox_create $crc_region {*}$crc_box
$crc_region setRegionType INCLUSIVE
set crc_group [odb::dbGroup_create $crc_region crc_east]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend held $inst
    $inst setPlacementStatus FIRM
  }
}
foreach inst $crc_cells {
  $crc_group addInst $inst
  $inst setPlacementStatus PLACED
}
puts "place: global_placement of [llength $crc_cells] CRC cells with [llength $held] cells held"
global_placement {*}$gpl_args
foreach inst $held {
  $inst setPlacementStatus PLACED
}
# The region has served once the CRC stands in it: the legalizer keeps other cells out of an
# inclusive region, and could not move four repair buffers that repair_design had put on
# wires through it out of it (DPL-0036), so the region goes and the CRC is legalized in place.
set crc_names [lmap inst $crc_cells {$inst getName}]
odb::dbGroup_destroy $crc_group
odb::dbRegion_destroy $crc_region

# third pass: the egress beat FIFO and its read and write selects alone, inside the west row
# end, with every other cell held where it is
# The FIFO's entries stand at the west edge beside the output register and its pins, and
# the arriving beats come along the strips. Left to the first pass, 113 of its 2,240 entry
# registers sat in the south strip at x 100 to 200 um beside the arriving beats, with their
# read gates: on run top_38's route sign-off's worst setup path ran from the read select at
# the west end to such a gate at x 180 um and back to the output register at x 2 um, -159.8 ps
# at SS. The pass takes the entries, their read select and valid flags, the output registers
# and every gate of the egress between registers that feeds any of them.
proc egress_fifo_cells {block} {
  set cells {}
  set queue {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_egress/(fifo|m_axis_)} $name] && [[$inst getMaster] isSequential]} {
      dict set cells $name $inst
      lappend queue $inst
    }
  }
  while {[llength $queue]} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set other [$driver getInst]
        set name [$other getName]
        set master [$other getMaster]
        if {[dict exists $cells $name] || ![string match u_egress/* $name] || [$master isSequential] ||
            [$master isBlock] || [$other getPlacementStatus] eq "FIRM"} continue
        dict set cells $name $other
        lappend queue $other
      }
    }
  }
  return [dict values $cells]
}
set fifo_cells [egress_fifo_cells $block]
set bank_west [tcl::mathfunc::min {*}[lmap box $bank_boxes {$box xMin}]]
set fifo_box [list [[$block getCoreArea] xMin] \
  [tcl::mathfunc::min {*}[lmap box $lane_boxes {expr {[$box yMin] > [lindex $crc_box 1] ? 1e12 : [$box yMax]}}]] \
  [expr {$bank_west - round($::env(TOP_FIFO_CLEARANCE) * $dbu)}] \
  [tcl::mathfunc::max {*}[lmap box $lane_boxes {expr {[$box yMax] < [lindex $crc_box 3] ? -1 : [$box yMin]}}]]]
puts [format "place: %d egress FIFO cells for the west row end (%.1f, %.1f) to (%.1f, %.1f)" [llength $fifo_cells] \
  {*}[lmap value $fifo_box {expr {$value / double($dbu)}}]]
if {[llength $fifo_cells] < 1000} {
  error "place: only [llength $fifo_cells] egress FIFO cells found"
}
set fifo_region [odb::dbRegion_create $block egress_fifo_west]
odb::dbBox_create $fifo_region {*}$fifo_box
$fifo_region setRegionType INCLUSIVE
set fifo_group [odb::dbGroup_create $fifo_region egress_fifo_west]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend held $inst
    $inst setPlacementStatus FIRM
  }
}
set outside_before 0
foreach inst $fifo_cells {
  set box [$inst getBBox]
  if {[$box xMax] > [lindex $fifo_box 2]} {
    incr outside_before
  }
  $fifo_group addInst $inst
  $inst setPlacementStatus PLACED
}
puts "place: global_placement of [llength $fifo_cells] egress FIFO cells, $outside_before of them east of the row end, with [llength $held] cells held"
global_placement {*}$gpl_args
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set fifo_names [lmap inst $fifo_cells {$inst getName}]
odb::dbGroup_destroy $fifo_group
odb::dbRegion_destroy $fifo_region

# give every tie load its own tie cell
# One TIELO drives about a thousand constant inputs in the netlist, which
# neither repair_design nor the router handles well.
# The command takes one Liberty pin and silently does nothing when given the
# three flavours' pins together.
repair_tie_fanout -separation 1 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_$::env(PRIMARY_TAG)/L] 0]
repair_tie_fanout -separation 1 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_$::env(PRIMARY_TAG)/H] 0]

# repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# repair setup at SS in func before legalizing
set repair_timing [expr {[info exists ::env(TOP_REPAIR_TIMING)] ? $::env(TOP_REPAIR_TIMING) : 1}]
if {$repair_timing} {
  estimate_parasitics -placement
  repair_timing -setup -skip_pin_swap -setup_margin 0
}
write_db $::env(TOP_BUILD)/3_2_repaired.odb

# release the guided port registers to the legalizer
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] ne "FIRM" || [$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  $inst setPlacementStatus PLACED
}

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# the CRC stands in the east row end after legalization
set outside 0
set crc_count 0
foreach name $crc_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  incr crc_count
  set box [$inst getBBox]
  if {[$box xMin] < [lindex $crc_box 0] || [$box yMin] < [lindex $crc_box 1] ||
      [$box xMax] > [lindex $crc_box 2] || [$box yMax] > [lindex $crc_box 3]} {
    incr outside
  }
}
puts "place: $crc_count CRC cells, $outside outside the east row end"
if {$crc_count == 0 || $outside > 0.01 * $crc_count} {
  error "place: $outside of $crc_count CRC cells outside the east row end"
}
# the egress FIFO stands in the west row end after legalization
set outside 0
foreach name $fifo_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[[$inst getBBox] xMax] > [lindex $fifo_box 2] + round(1.0 * $dbu)} {
    incr outside
  }
}
puts "place: [llength $fifo_names] egress FIFO cells, $outside east of the west row end"
if {$outside > 0.01 * [llength $fifo_names]} {
  error "place: $outside of [llength $fifo_names] egress FIFO cells east of the west row end"
}
write_db $::env(TOP_BUILD)/3_place.odb

# report timing at SS
estimate_parasitics -placement
report_worst_slack -max > $reports/3_place_wns.rpt
report_tns > $reports/3_place_tns.rpt
report_worst_slack -min > $reports/3_place_whs.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_drv.rpt
foreach report {wns tns whs} {
  puts "place: [string trim [exec cat $reports/3_place_$report.rpt]]"
}
report_design_area

# estimate congestion from a global route
file delete $reports/3_place_congestion.rpt
global_route -verbose -allow_congestion -congestion_iterations 20 -congestion_report_file $reports/3_place_congestion.rpt
# the router writes no report when no gcell is over capacity
if {![file exists $reports/3_place_congestion.rpt]} {
  set handle [open $reports/3_place_congestion.rpt w]
  puts $handle "no gcell over capacity"
  close $handle
}
puts "place: wrote $::env(TOP_BUILD)/3_place.odb"
