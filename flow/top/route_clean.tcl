# rec_top routing cleanup: the nets around the violations that the detailed route left are
# routed anew along their global routes, and the router then repairs what is left. The
# top's ECO routes its rerouted nets in detail with this script too, a round a session.
#
# NETS_FILE lists the nets (flow/top/clean_nets.py). Their wires come off, except the
# trunk's, which keeps its tracks along the row and is mended in place by the router's
# repair passes. The router reads the trunk's segments from the database at the layers'
# default width, so in the cleanup it holds other nets only to that width's spacing from
# them. In the ECO's rounds the trunk's wires are FIXED, with a guard rectangle over each
# wide segment (flow/top/fix_trunk.py), and the router leaves them and keeps the wide
# wires' spacing. A round that stops at DRT-1231 (a pin with no access point) adds that
# pin's net to the list and exits with status 3, and the next round starts again from the
# same database, as the ECO's routing rounds do.

set_thread_count $::env(THREADS)
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set trunk_rule [$block findNonDefaultRule clock_trunk]

set listed {}
if {[file exists $::env(NETS_FILE)]} {
  set handle [open $::env(NETS_FILE)]
  set listed [split [string trim [read $handle]] "\n"]
  close $handle
}
set removed 0
set kept {}
foreach name $listed {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    puts "route clean: listed net $name is not in the database"
    exit 1
  }
  if {$trunk_rule ne "NULL" && [$net getNonDefaultRule] eq $trunk_rule} {
    lappend kept $name
    continue
  }
  if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "route clean: round $::env(ROUND), [llength $listed] listed nets, $removed wires removed, trunk nets kept: $kept"

# With SPREAD_PADDING above zero, the cells inside the windows (WINDOWS_FILE) get that many
# sites of padding on each side and are legalized again with every other cell locked, so
# that a dense cluster spreads into the rows around it. Run top_27's last violations sat in
# a cluster of CRC cells at 60% of the row area, in a strip at 25 to 34% elsewhere. The
# moved cells' nets lose their wires and are routed again globally, then in detail below.
set spread [expr {[info exists ::env(SPREAD_PADDING)] ? $::env(SPREAD_PADDING) : 0}]
if {$spread > 0 && $listed ne ""} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
  set dbu [$block getDbUnitsPerMicron]
  set windows {}
  set handle [open $::env(WINDOWS_FILE)]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {[llength $line] != 4} {
      puts "route clean: cannot read window line '$line'"
      exit 1
    }
    lappend windows [lmap value $line {expr {round($value * $dbu)}}]
  }
  close $handle
  remove_fillers
  global_route -start_incremental
  set before {}
  set padded {}
  set padded_names {}
  lassign [lindex $windows 0] ux0 uy0 ux1 uy1
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    set ux0 [expr {min($ux0, $x0)}]
    set uy0 [expr {min($uy0, $y0)}]
    set ux1 [expr {max($ux1, $x1)}]
    set uy1 [expr {max($uy1, $y1)}]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    dict set before [$inst getName] [$inst getLocation]
    set box [$inst getBBox]
    if {[$box xMax] <= $ux0 || [$box xMin] >= $ux1 || [$box yMax] <= $uy0 || [$box yMin] >= $uy1} {
      continue
    }
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend padded $inst
        dict set padded_names [$inst getName] 1
        break
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $padded_names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  foreach inst $padded {
    dpl::set_padding_inst $inst $spread $spread
  }
  detailed_placement -max_displacement $::env(SPREAD_DISPLACEMENT)
  foreach inst $padded {
    dpl::set_padding_inst $inst 0 0
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  set moved 0
  set spread_nets 0
  foreach inst $padded {
    if {[dict get $before [$inst getName]] eq [$inst getLocation]} {
      continue
    }
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr spread_nets
      }
    }
  }
  global_route -end_incremental
  puts "route clean: [llength $padded] cells in the windows padded by $spread sites, $moved moved, $spread_nets more wires removed"
}

# with SPLIT_GUIDES the long guides are cut first, as in the route stage
if {[info exists ::env(SPLIT_GUIDES)] && $::env(SPLIT_GUIDES) > 0} {
  source [file dirname [info script]]/split_guides.tcl
  split_guides $::env(SPLIT_GUIDES)
}

# With SKIP_EMPTY set and nothing listed there is nothing to route, and the database goes
# on as it is. The ECO's rounds leave it unset: their nets lost their wires in eco.tcl.
set log $::env(ROUND_LOG)
set skip_empty [expr {[info exists ::env(SKIP_EMPTY)] && $::env(SKIP_EMPTY)}]
if {$skip_empty && $listed eq ""} {
  puts "route clean: no violation left by the route, nothing routed anew"
  set handle [open $::env(REPORT) w]
  close $handle
} elseif {[catch {tee -file $log [list detailed_route -output_drc $::env(REPORT) -drc_report_iter_step 1 \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1]} message]} {
  set handle [open $log]
  set text [read $handle]
  close $handle
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {![string match *DRT-1231* $message] || $pins eq ""} {
    puts "route clean: detailed routing stopped with $message"
    exit 1
  }
  set handle [open $::env(NETS_FILE) a]
  foreach {all pin_name} $pins {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      puts "route clean: no instance for pin $pin_name"
      exit 1
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    if {[lsearch -exact $listed [$net getName]] >= 0} {
      puts "route clean: pin $pin_name has no access point again, with its net [$net getName] routed anew"
      exit 1
    }
    puts "route clean: pin $pin_name has no access point; net [$net getName] is routed anew in the next round"
    puts $handle [$net getName]
  }
  close $handle
  exit 3
}

# fill every row and write the database and DEF before any extraction
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(OUT_ODB)
write_def [file rootname $::env(OUT_ODB)].def
