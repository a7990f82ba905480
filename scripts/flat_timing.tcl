# Flat timing across the levels

set ::check_name flat_timing
source [file dirname [info script]]/flat_timing_read.tcl
set mode $::env(MODE)

# time setup and hold
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
if {$setup eq "" || $hold eq "" || abs($setup) > 1e20 || abs($hold) > 1e20} {
  puts "flat_timing: FAIL no constrained path in $mode at $corner"
  exit 1
}

# find the scan connections between each lane copy and the top without a timed path
# In shift, every chain crosses each lane copy's scan_in and scan_out pins. A flop whose
# clock stops at a gate has no timed path, so a run that times no gated flop fails here
# and not on the ungated paths that remain.
if {$mode eq "shift"} {
  set scan_pins {}
  foreach block [get_cells -quiet -filter "is_hierarchical==1" *] {
    foreach pin [get_pins -quiet [list [get_full_name $block]/scan_in* [get_full_name $block]/scan_out*]] {
      lappend scan_pins $pin
    }
  }
  if {[llength $scan_pins] == 0} {
    puts "flat_timing: FAIL no lane scan pins found in $mode at $corner"
    exit 1
  }
  set untimed {}
  foreach pin $scan_pins {
    foreach delay {max min} {
      if {[llength [find_timing_paths -path_delay $delay -through $pin]] == 0} {
        lappend untimed "[get_full_name $pin] ($delay)"
      }
    }
  }
  puts [format "flat_timing: %d lane scan pins, %d checks without a timed path" [llength $scan_pins] [llength $untimed]]
  if {[llength $untimed] > 0} {
    foreach item [lrange $untimed 0 9] {
      puts "flat_timing: untimed $item"
    }
    puts "flat_timing: FAIL [llength $untimed] lane scan connections untimed in $mode at $corner"
    exit 1
  }
}

# write the worst paths
set report $::env(REPORT)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report.paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report.paths.txt
set handle [open $report.txt w]
puts $handle [format "%s_%s_setup_ps %.1f" $mode $corner $setup]
puts $handle [format "%s_%s_hold_ps %.1f" $mode $corner $hold]
puts $handle [format "%s_%s_tns_ps %.1f" $mode $corner $tns]
close $handle

# judge both
set failed 0
foreach {check slack} [list setup $setup hold $hold] {
  set passed [expr {$slack >= 0}]
  if {!$passed} { set failed 1 }
  puts [format "flat_timing: %s %s %s %s worst slack %.1f ps, at least 0 ps" \
    [expr {$passed ? "PASS" : "FAIL"}] $mode $corner $check $slack]
}
puts [format "flat_timing: %s %s setup total negative slack %.1f ps, paths in %s.paths.txt" $mode $corner $tns $report]
exit $failed
