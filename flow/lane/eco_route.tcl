# Lane timing ECO: detailed routing of the rerouted nets, one round a session
#
# A round that stops at DRT-1231 (a pin with no access point) names the pin. Its net
# joins the list in NETS_FILE, and the next round starts again from the globally routed
# ECO database with those nets' wires removed as well, so that they are routed anew.

set_thread_count $::env(THREADS)
read_db $::env(IN_ODB)
set block [ord::get_db_block]

# remove the wires of the nets that earlier rounds found without pin access
set listed {}
if {[file exists $::env(NETS_FILE)]} {
  set handle [open $::env(NETS_FILE)]
  set listed [split [string trim [read $handle]] "\n"]
  close $handle
}
set removed 0
foreach name $listed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "eco route: listed net $name is not in the database"
    exit 1
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
# with ECO_REROUTE_ALL set, every signal net is routed anew along its global route
if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
}
puts "eco route: round $::env(ROUND), [llength $listed] listed nets, $removed wires removed"

# route in detail, keeping the router's messages to find a pin without access
set log $::env(ROUND_LOG)
if {[catch {tee -file $log {detailed_route -droute_end_iter 64 -verbose 1}} message]} {
  set handle [open $log]
  set text [read $handle]
  close $handle
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {![string match *DRT-1231* $message] || $pins eq ""} {
    puts "eco route: detailed routing stopped with $message"
    exit 1
  }
  set handle [open $::env(NETS_FILE) a]
  foreach {all pin_name} $pins {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      puts "eco route: no instance for pin $pin_name"
      exit 1
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    if {[lsearch -exact $listed [$net getName]] >= 0} {
      puts "eco route: pin $pin_name has no access point again, with its net [$net getName] routed anew"
      exit 1
    }
    puts "eco route: pin $pin_name has no access point; net [$net getName] is routed anew in the next round"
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
