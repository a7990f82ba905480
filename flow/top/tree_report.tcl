# rec_top clock arrival at each of the top's own registers, by branch of the scripted tree
#
# Reads a database with its tree (IN_ODB) at one corner (CORNERS), with placement estimates
# unless the database is routed and SPEF names its parasitics, and writes one line per
# register clock pin to OUT: branch head, arrival in ps, x and y in um, instance. A summary
# by branch (count, earliest, mean, latest) goes to OUT.summary. A register whose clock
# cannot be traced to a branch head is listed under "untraced"; a pin without a clock
# arrival stops the script.

read_db $::env(IN_ODB)
set ::clock_tree_built 1
source [file dirname [info script]]/corners.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set corner [lindex $::top_corners 0]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the branch head above a register: the first clock_branch_* cell up its clock path
proc branch_of {inst} {
  for {set step 0} {$step < 64} {incr step} {
    set term [$inst findITerm CLK]
    if {$term eq "NULL"} {
      set term [$inst findITerm A]
    }
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      return untraced
    }
    set driver [[$term getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return untraced
    }
    set inst [$driver getInst]
    if {[string match clock_branch_* [$inst getName]]} {
      return [$inst getName]
    }
  }
  return untraced
}

set out [open $::env(OUT) w]
set summary {}
foreach pin [register_pins] {
  set time [clock_at $pin $corner]
  if {$time eq ""} {
    puts "tree_report: FAIL no clock arrival at [get_full_name $pin]"
    exit 1
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  set branch [branch_of $inst]
  puts $out [format "%s %.1f %.1f %.1f %s" $branch $time [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getName]]
  if {![dict exists $summary $branch]} {
    dict set summary $branch [list 0 0.0 $time $time]
  }
  lassign [dict get $summary $branch] count sum low high
  dict set summary $branch [list [incr count] [expr {$sum + $time}] [expr {min($low, $time)}] [expr {max($high, $time)}]]
}
close $out

set handle [open $::env(OUT).summary w]
puts $handle [format "%-36s %6s %8s %8s %8s  (%s, ps)" branch count earliest mean latest $corner]
dict for {branch values} $summary {
  lassign $values count sum low high
  puts $handle [format "%-36s %6d %8.1f %8.1f %8.1f" $branch $count $low [expr {$sum / $count}] $high]
}
close $handle
puts "tree_report: [dict size $summary] branches, summary in $::env(OUT).summary"
