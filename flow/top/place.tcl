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
global_route -verbose -allow_congestion -congestion_iterations 20 -congestion_report_file $reports/3_place_congestion.rpt
puts "place: wrote $::env(TOP_BUILD)/3_place.odb"
