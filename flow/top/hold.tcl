# rec_top hold repair at one corner

read_db $::env(IN_ODB)
set ::clock_tree_built 1
source [file dirname [info script]]/corners.tcl
estimate_parasitics -placement
source [file dirname [info script]]/corners.tcl
report_corners "hold: before"

# free the delay cells for hold repair
if {[info exists ::env(HOLD_CELLS)] && $::env(HOLD_CELLS) ne ""} {
  foreach cell $::env(HOLD_CELLS) {
    unset_dont_use [get_lib_cells */$cell]
  }
}

# HOLD_PATHS picks the paths that the session repairs: all; clk, every path that neither
# starts nor ends at a lite_clk register or port; or lite, every path that does. A session
# with SS and FF both loaded times lite_clk with the other corner's latency up to its gate
# (on run top_35's route it read hold -143.5 ps at SS where a session with SS alone read
# -8.1 ps), so it repairs clk's paths, with the slow corner's setup in view, and sessions
# with one corner each repair lite_clk's. A session with FF alone sees no setup at SS: on
# run top_38's route 120 of the 522 endpoints that missed setup at SS had the tree stage's
# hold buffers on their worst path, 235 ps of them on average, and would have met without.
set hold_paths [expr {[info exists ::env(HOLD_PATHS)] ? $::env(HOLD_PATHS) : "all"}]
if {$hold_paths eq "clk"} {
  set_false_path -hold -from [get_clocks lite_clk]
  set_false_path -hold -to [get_clocks lite_clk]
} elseif {$hold_paths eq "lite"} {
  set_false_path -hold -from [get_clocks clk] -to [get_clocks clk]
} elseif {$hold_paths ne "all"} {
  puts "hold: HOLD_PATHS is all, clk or lite, not $hold_paths"
  exit 1
}
puts "hold: repairing $hold_paths paths at [join $::top_corners { and }]"

# repair hold in func, then in shift with the scan enable high
# In shift test_mode stays free, because OpenSTA passes no edge through a gate
# whose SE is held at 1.
set test_inputs [get_ports {scan_en test_mode}]
proc hold_repair {mode} {
  if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN)} message]} {
    puts "warning: hold repair in $mode stopped: $message"
  }
}
hold_repair func
unset_case_analysis $test_inputs
set_case_analysis 1 [get_ports scan_en]
hold_repair shift
unset_case_analysis [get_ports scan_en]
set_case_analysis 0 $test_inputs

# legalize and connect the supplies of the new cells
# A repeater that the repair puts on a wire over the middle of a lane is up to 220 rows
# from the nearest row, past the legalizer's default reach of 100 (DPL-0036 in top run 24).
detailed_placement -max_displacement {500 240}
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
report_corners "hold: after"
write_db $::env(OUT_ODB)
