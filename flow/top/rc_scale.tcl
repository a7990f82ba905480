# Wire capacitance of every signal net as the global route's estimate gives it, for the scale
# of flow/top/rc.tcl against sign-off's extraction (flow/top/rc_fit.py --scale).
#
# Reads a globally routed database of the same netlist as the SPEF that the scale is fitted
# to (IN_ODB, the route stage's 7_grt.odb), routes it globally again with the flow's layers
# and the per-layer figures of flow/top/rc.tcl, and writes one line per signal net to OUT:
# name, estimated wire capacitance at SS in fF. The route stage's region adjustments are not
# applied here.
#
# Usage: IN_ODB=... OUT=... CORNERS=SS (and flow/top/corners.tcl's variables)
#        openroad -no_init -exit flow/top/rc_scale.tcl

read_db $::env(IN_ODB)
set ::clock_tree_built 1
source [file dirname [info script]]/corners.tcl
global_route -allow_congestion -congestion_iterations 20
estimate_parasitics -global_routing
set scene [sta::find_scene [lindex $::top_corners 0]]
set handle [open $::env(OUT) w]
set count 0
foreach net [get_nets -hierarchical *] {
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} {
    continue
  }
  set cap [$net wire_capacitance $scene max]
  puts $handle [format "%s\t%.4f" [get_full_name $net] [expr {$cap * 1e15}]]
  incr count
}
close $handle
puts "rc_scale: $count signal nets written to $::env(OUT)"
