# Lane placement

set_thread_count $::env(THREADS)
read_db $::env(IN_ODB)
foreach lib [concat $::env(SS_LIBS) $::env(SRAM_LIBS)] {
  read_liberty $lib
}
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl

# free the test inputs while placing and repairing, since the resizer buffers no net under case analysis
set test_inputs [get_ports {scan_en test_mode}]
unset_case_analysis $test_inputs

# keep repair away from cells without scan twins or with poor pin access
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# place globally, timing-driven
set gpl_args [list -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)]
if {$::env(TIMING_DRIVEN)} {
  lappend gpl_args -timing_driven
}
if {$::env(ROUTABILITY_DRIVEN)} {
  lappend gpl_args -routability_driven
}
global_placement {*}$gpl_args
estimate_parasitics -placement
puts "place: after global placement"
report_worst_slack -max -digits 1
report_tns -digits 1

# repair slew, capacitance and fanout
repair_design

# repair setup in func only: the scan enable tree serves the 10 ns shift clock, and timed at
# the core clock it would take every setup repair for itself
set_case_analysis 0 $test_inputs
if {$::env(REPAIR_TIMING)} {
  estimate_parasitics -placement
  repair_timing -setup -skip_pin_swap -setup_margin 0
}

# legalize, and connect the supplies of the cells that repair added
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# report timing at SS in func, ideal clocks
set report $::env(REPORT)
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report.paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report.paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.drv.txt
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# count cells and utilization of the rows
set cells 0
set std_area 0
set row_area 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set std_area [expr {$std_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![string match TAPCELL* [$master getName]]} {
    incr cells
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set handle [open $report.txt w]
puts $handle "wns_ps [format %.1f $wns]"
puts $handle "tns_ps [format %.1f $tns]"
puts $handle "hold_ps [format %.1f $hold]"
puts $handle "cells $cells"
puts $handle "std_area_um2 [format %.1f $std_area]"
puts $handle "utilization_pct [format %.1f [expr {100.0 * $std_area / $row_area}]]"
close $handle

# write the database before the trial route, which only estimates congestion
write_db $::env(OUT_ODB)
write_def [file rootname $::env(OUT_ODB)].def

# estimate congestion by a global route that may overflow
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -allow_congestion -verbose -congestion_report_file $report.congestion.rpt
