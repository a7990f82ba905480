# Placed-design gate: constraints, macros and supplies

# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply pin. Inputs come from the
# environment: IN_ODB, SDC and LIBS.

set_thread_count 1
read_db $::env(IN_ODB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}

set failures {}

proc report_item {name passed detail} {
  global failures
  if {$passed} {
    puts "check_placed: PASS $name: $detail"
  } else {
    puts "check_placed: FAIL $name: $detail"
    lappend failures $name
  }
}

# read the constraints, keeping the reader's messages
set sdc_messages [file rootname $::env(IN_ODB)].check_sdc.txt
sta::redirect_file_begin $sdc_messages
set sdc_error [catch {read_sdc $::env(SDC)} message]
sta::redirect_file_end
if {$sdc_error} {
  report_item sdc_read 0 $message
} else {
  report_item sdc_read 1 "$::env(SDC) read"
}

# time the functional mode as signed off
set_case_analysis 0 [get_ports {scan_en test_mode}]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# find unconstrained endpoints
set setup_messages [file rootname $::env(IN_ODB)].check_setup.txt
sta::redirect_file_begin $setup_messages
check_setup -verbose -unconstrained_endpoints
sta::redirect_file_end
set handle [open $setup_messages r]
set messages [read $handle]
close $handle
puts -nonewline $messages
set unconstrained 0
regexp {There (?:are|is) ([0-9]+) unconstrained endpoint} $messages -> unconstrained
report_item unconstrained_endpoints [expr {$unconstrained == 0}] "$unconstrained endpoints without a required time"

# check each macro: placed, inside the core, on the grid, overlapping no other
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad_macros {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend bad_macros "$name unplaced"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad_macros "$name outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend bad_macros "$name off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] <= 0} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend bad_macros "$name overlaps [$other getName]"
    }
  }
}
report_item macros [expr {[llength $bad_macros] == 0}] "[llength $macros] macros; [join $bad_macros {; }]"

# check that every supply pin sits on a net
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      incr open_supply
      if {$open_supply <= 10} {
        puts "check_placed: unconnected [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
report_item supply_pins [expr {$open_supply == 0}] "$open_supply supply pins on no net"

# check that the SDC reader matched every name
set handle [open $sdc_messages r]
set messages [read $handle]
close $handle
puts -nonewline $messages
set unmatched [regexp -all -line {WARNING.*(not found|matches nothing|no objects)} $messages]
report_item sdc_matches [expr {$unmatched == 0}] "$unmatched reader warnings of an unmatched name"

if {[llength $failures] > 0} {
  puts "check_placed: FAIL ([join $failures {, }])"
  exit 1
}
puts "check_placed: PASS"
