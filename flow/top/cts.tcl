# rec_top clock tree

read_db $::env(IN_ODB)
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/trunk.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm clk] getNet]

# convert between microns and database units
proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc to_um {value} {
  return [expr {$value / double($::dbu)}]
}

proc centre_of {box} {
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# the cells that drive a net back to the first register, through buffers and inverters
proc driving_chain {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  set cell [[$inst getMaster] getName]
  if {[[$inst getMaster] isSequential] && ![string match ICG* $cell]} {
    return [list $inst]
  }
  if {[string match BUF* $cell] || [string match INV* $cell]} {
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        set chain [driving_chain [$term getNet]]
        return [expr {[llength $chain] ? [linsert $chain 0 $inst] : {}}]
      }
    }
  }
  return {}
}

# find the lanes and the banks
set lanes {}
set banks {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {$cell eq "rec_lane"} {
    lappend lanes $inst
  } elseif {[string match fakeram* $cell]} {
    lappend banks $inst
  }
}
set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lanes]
set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]

# hold the SRAM clock gates off the tree; the repair stage taps them early on the trunk
foreach bank $banks {
  set gate [[[[$bank findITerm clk] getNet] getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "cts: [$bank getName] is not clocked by a clock gate"
  }
  [$gate findITerm CLK] disconnect
}
puts "cts: [llength $banks] SRAM gates held off the tree"

# find each lane's clock gate and the flop that drives its enable
set gate_master [$db findMaster $::env(LANE_GATE_CELL)]
set lane_gates {}
foreach lane $lanes {
  set gate [[[[$lane findITerm clk] getNet] getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "cts: [$lane getName] is not clocked by a clock gate"
  }
  set chain [driving_chain [[$gate findITerm ENA] getNet]]
  if {![llength $chain]} {
    error "cts: the enable of [$gate getName] comes from no register"
  }
  # upsize the gate and let legalization move it, since the larger cell may overlap its flop
  $gate swapMaster $gate_master
  $gate setPlacementStatus PLACED
  lappend lane_gates [list $lane $gate [lindex $chain end] [lrange $chain 0 end-1]]
}

# Place each lane gate in the strip beside its lane's clk pin, and its enable flop beside the
# gate. The guide stage places them there before placement; an older database is corrected
# here, and the buffers and inverters between flop and gate follow the gate.
set reach [to_dbu $::env(LANE_GATE_REACH)]
foreach entry $lane_gates {
  lassign $entry lane gate enable between
  set pin_box [[$lane findITerm clk] getBBox]
  set lane_box [$lane getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set clearance [to_dbu $::env(LANE_GATE_CLEARANCE)]
  if {[$pin_box yMax] >= [$lane_box yMax]} {
    set gate_y [expr {[$lane_box yMax] + $clearance}]
  } else {
    set gate_y [expr {[$lane_box yMin] - $clearance - [$gate_master getHeight]}]
  }
  foreach inst [list $gate $enable] x [list [expr {$pin_x - [$gate_master getWidth]}] $pin_x] {
    lassign [$inst getLocation] inst_x inst_y
    if {abs($inst_x - $x) + abs($inst_y - $gate_y) > $reach} {
      $inst setLocation $x $gate_y
      $inst setPlacementStatus PLACED
      puts [format "cts: %s moved beside the clk pin of %s" [$inst getName] [$lane getName]]
      foreach cell $between {
        $cell setLocation $x $gate_y
        $cell setPlacementStatus PLACED
      }
    }
  }
}

# take every sink off the clk port net
set sinks {}
foreach term [$port_net getITerms] {
  if {[$term isInputSignal]} {
    lappend sinks $term
  }
}
foreach term $sinks {
  $term disconnect
}
puts "cts: [llength $sinks] sinks taken off the clk port"

# Stations along the trunk: the clk pin, the east column at the middle of the bank row, every
# pin channel of the row from east to west, and the west row end. Cells fit nowhere else on
# the row, since the banks' backs stand too close together for rows.
set die [$block getDieArea]
set row_y [lindex [centre_of [[lindex $banks 0] getBBox]] 1]
set gaps {}
foreach left [lrange $banks 0 end-1] right [lrange $banks 1 end] {
  lappend gaps [list [to_um [[$left getBBox] xMax]] [to_um [[$right getBBox] xMin]]]
}
set widest [tcl::mathfunc::max {*}[lmap gap $gaps {expr {[lindex $gap 1] - [lindex $gap 0]}}]]
set lane_west [to_um [tcl::mathfunc::min {*}[lmap lane $lanes {[$lane getBBox] xMin}]]]
set lane_east [to_um [tcl::mathfunc::max {*}[lmap lane $lanes {[$lane getBBox] xMax}]]]
lassign [centre_of [[$block findBTerm clk] getBBox]] pin_x pin_y
set stations [list [list root $pin_x [expr {$pin_y - $::env(TRUNK_ROOT_DROP)}]] \
  [list corner [expr {($lane_east + [to_um [$die xMax]]) / 2}] $row_y]]
foreach gap [lsort -real -decreasing -index 0 $gaps] {
  lassign $gap x0 x1
  if {$x1 - $x0 > $widest / 2} {
    lappend stations [list channel [expr {($x0 + $x1) / 2}] $row_y]
  }
}
set bank_west [to_um [[[lindex $banks 0] getBBox] xMin]]
lappend stations [list west [expr {($lane_west + $bank_west) / 2}] $row_y]

# path length from the pin to each station
set path {}
set along 0
foreach station $stations previous [concat [list [lindex $stations 0]] [lrange $stations 0 end-1]] {
  set along [expr {$along + abs([lindex $station 1] - [lindex $previous 1]) + abs([lindex $station 2] - [lindex $previous 2])}]
  lappend path $along
}

# The trunk's non-default rule. M6 and M7 take no width between the default and five times
# it (their width table), so the rule takes five times the width, with twice the spacing
# that the layers ask of wires that wide.
create_ndr -name clock_trunk \
  -width [concat {*}[lmap layer $::env(TRUNK_LAYERS) {list $layer $::env(TRUNK_NDR_WIDTH)}]] \
  -spacing [concat {*}[lmap layer $::env(TRUNK_LAYERS) {list $layer $::env(TRUNK_NDR_SPACING)}]]
set trunk_nets {}

# Create a clock buffer centred on a place in microns and return its output net. The net
# takes a name of its own, since a net named like an instance makes its parasitics
# ambiguous in SPEF (node name:1 reads as pin 1 of the instance).
proc add_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [to_dbu [expr {$x - [to_um [$master getWidth]] / 2}]] [to_dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

# Place trunk buffers at the pin and wherever the next station would lie beyond reach of the
# last buffer. Each station keeps the trunk net that arrives there, for its taps.
set trunk_master [$db findMaster $::env(TRUNK_BUFFER)]
set net $port_net
set passing {}
set last 0
for {set index 0} {$index < [llength $stations] - 1} {incr index} {
  lappend passing $net
  if {$index == 0 || [lindex $path [expr {$index + 1}]] - [lindex $path $last] > $::env(TRUNK_REACH)} {
    lassign [lindex $stations $index] kind x y
    set net [add_buffer clock_trunk_[llength $trunk_nets] $trunk_master $x $y $net]
    lappend trunk_nets $net
    set last $index
    puts [format "cts: trunk buffer at the %s station (%.1f, %.1f), %.0f um along the trunk" $kind $x $y [lindex $path $index]]
  }
}
lappend passing $net
puts [format "cts: trunk %.0f um with %d buffers" [lindex $path end] [llength $trunk_nets]]

# the station nearest a place along the row, among the pin channels and the west row end
proc nearest_station {x} {
  set best -1
  for {set index 0} {$index < [llength $::stations]} {incr index} {
    lassign [lindex $::stations $index] kind station_x
    if {$kind in {channel west} && ($best < 0 || abs($station_x - $x) < abs([lindex $::stations $best 1] - $x))} {
      set best $index
    }
  }
  return $best
}

# tap the lanes in pairs, the two whose clk pins face each other across the row
set tap_master [$db findMaster $::env(TAP_BUFFER)]
set pairs {}
foreach entry $lane_gates {
  dict lappend pairs [format %.3f [lindex [centre_of [[[lindex $entry 0] findITerm clk] getBBox]] 0]] $entry
}
set lane_taps {}
dict for {x entries} $pairs {
  set name lanes_[join [lmap entry $entries {regsub -all {\D} [[lindex $entry 0] getName] ""}] _]
  set index [nearest_station $x]
  lassign [lindex $stations $index] kind station_x station_y
  set branch [add_buffer clock_tap_$name $tap_master $station_x $station_y [lindex $passing $index]]
  lappend trunk_nets $branch
  foreach entry $entries {
    [[lindex $entry 1] findITerm CLK] connect $branch
  }
  dict set lane_taps $name [list [$block findInst clock_tap_$name] [lmap entry $entries {lindex $entry 0}] $x]
  puts [format "cts: %s tapped at the %s station at x %.1f, clk pins at x %.1f" $name $kind $station_x $x]
}

# Tap the top's own sinks in regions along the row: one for each lane pair, one at the middle
# and one at the west row end, each sink in the region nearest it. A region has a branch for
# its registers and one for its clock gates, which is split further by the depth of the trees
# below the gates once they are built. Each branch starts at its tap with its own buffer, so
# that delay can go ahead of it.
set regions [list west [lindex $stations end 1] middle [to_um [expr {([$die xMin] + [$die xMax]) / 2}]]]
dict for {name tap} $lane_taps {
  lappend regions $name [lindex $tap 2]
}
set branches {}

# the region nearest a place along the row
proc nearest_region {x} {
  set best ""
  dict for {name region_x} $::regions {
    if {$best eq "" || abs($region_x - $x) < abs([dict get $::regions $best] - $x)} {
      set best $name
    }
  }
  return $best
}

# the net of a region's branch; its head is made at the region's tap on first use
proc branch_net {region kind} {
  set name ${region}_$kind
  if {![dict exists $::branches $name]} {
    set index [nearest_station [dict get $::regions $region]]
    lassign [lindex $::stations $index] station_kind x y
    set net [add_buffer clock_branch_$name $::tap_master $x $y [lindex $::passing $index]]
    dict set ::branches $name [list [[ord::get_db_block] findInst clock_branch_$name] $net $x $y]
  }
  return [lindex [dict get $::branches $name] 1]
}

foreach term $sinks {
  set inst [$term getInst]
  if {$inst in [lmap entry $lane_gates {lindex $entry 1}]} {
    continue
  }
  lassign [centre_of [$inst getBBox]] x y
  set region [nearest_region $x]
  set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gates" : "registers"}]
  # With REGISTER_SIDES set, a region's registers north and south of the bank row's middle
  # take a branch each: run top_27's middle branch reached its registers north of the row
  # 100 ps after those south of it, because the builder does not balance across the row.
  if {$kind eq "registers" && $::env(REGISTER_SIDES)} {
    set kind registers_[expr {$y > $row_y ? "north" : "south"}]
  }
  $term connect [branch_net $region $kind]
}
dict for {name branch} $branches {
  puts [format "cts: branch %s with %d sinks" $name [llength [lsearch -all [lmap term [[lindex $branch 1] getITerms] {$term isInputSignal}] 1]]]
}

# register clock pins below a tree net, through buffers, inverters and clock gates
proc registers_below {net} {
  set pins {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set cell [[$inst getMaster] getName]
    if {[string match BUF* $cell] || [string match INV* $cell] || [string match CKINV* $cell]} {
      lappend pins {*}[registers_below [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $cell]} {
      lappend pins {*}[registers_below [[$inst findITerm GCLK] getNet]]
    } elseif {[[$inst getMaster] isSequential]} {
      lappend pins [get_pins [$inst getName]/[[$term getMTerm] getName]]
    }
  }
  return $pins
}

# nets below the clock gates under a tree net
proc gated_nets {net} {
  set nets {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      lappend nets $gated {*}[gated_nets $gated]
    }
  }
  return $nets
}

# Build the local tree of every branch, and below every clock gate in it. The trunk's cells
# are held fixed meanwhile, because the builder clones the driver of a root net whose sinks
# lie far apart, and a clone of a branch head would bypass the delay put ahead of the head.
set held {}
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
set roots {}
dict for {name branch} $branches {
  lappend roots [lindex $branch 1] {*}[gated_nets [lindex $branch 1]]
}
clock_tree_synthesis -clk_nets [join [lmap net $roots {$net getName}]] \
  -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -dont_use_dummy_load {*}$::env(CTS_OPTIONS)
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Split every leaf of the builder whose registers fall into groups far apart. Below the
# egress's gates the builder's leaves take registers from the west row end and from the
# south strip by lane 0's pins at once, up to 120 um apart, and on run top_32's route
# sign-off's clock check read edges of up to 392 ps at TT on 164 such register pins.
# Registers less than LEAF_SPLIT_GAP um apart (x plus y) belong to one group, and a gap of
# 0 leaves every leaf whole. The leaf
# keeps its largest group; every other group gets a buffer of the leaf's cell on the
# leaf's input net, so that its registers stay at the same depth of the tree. The loop
# after this one brings each leaf among its registers.
proc register_groups {terms gap} {
  set left $terms
  set groups {}
  while {[llength $left]} {
    set group [list [lindex $left 0]]
    set left [lrange $left 1 end]
    for {set index 0} {$index < [llength $group]} {incr index} {
      lassign [centre_of [[[lindex $group $index] getInst] getBBox]] x y
      set keep {}
      foreach term $left {
        lassign [centre_of [[$term getInst] getBBox]] x1 y1
        if {abs($x1 - $x) + abs($y1 - $y) < $gap} {
          lappend group $term
        } else {
          lappend keep $term
        }
      }
      set left $keep
    }
    lappend groups $group
  }
  return [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
}
set split_count 0
set split_leaves 0
foreach inst [expr {$::env(LEAF_SPLIT_GAP) > 0 ? [$block getInsts] : {}}] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set terms {}
  foreach term [[[$inst findITerm Y] getNet] getITerms] {
    if {[$term isInputSignal]} {
      lappend terms $term
    }
  }
  if {[llength $terms] < 2 || ![tcl::mathop::* {*}[lmap term $terms {[[$term getInst] getMaster] isSequential}]]} {
    continue
  }
  set groups [register_groups $terms $::env(LEAF_SPLIT_GAP)]
  if {[llength $groups] < 2} {
    continue
  }
  incr split_leaves
  set input [[$inst findITerm A] getNet]
  foreach group [lrange $groups 1 end] {
    set xs [lmap term $group {lindex [centre_of [[$term getInst] getBBox]] 0}]
    set ys [lmap term $group {lindex [centre_of [[$term getInst] getBBox]] 1}]
    set output [add_buffer clkbuf_split_[incr split_count] [$inst getMaster] \
      [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $input]
    foreach term $group {
      $term disconnect
      $term connect $output
    }
  }
}
puts "cts: $split_leaves leaves split, $split_count buffers added for groups of registers more than $::env(LEAF_SPLIT_GAP) um from the rest"

# Bring every leaf buffer of the builder that stands far from its registers back among them.
# The builder puts some over the banks, and legalization then moves them to the nearest
# rows, up to 100 um away, where their registers see edges of 160 ps at TT.
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set xs {}
  set ys {}
  set registers 0
  foreach term [[[$inst findITerm Y] getNet] getITerms] {
    if {[$term isInputSignal]} {
      lassign [centre_of [[$term getInst] getBBox]] x y
      lappend xs $x
      lappend ys $y
      incr registers [[[$term getInst] getMaster] isSequential]
    }
  }
  if {!$registers} {
    continue
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [centre_of [$inst getBBox]] inst_x inst_y
  if {abs($inst_x - $x) + abs($inst_y - $y) > $::env(LEAF_REACH)} {
    $inst setLocation [to_dbu [expr {$x - [to_um [[$inst getMaster] getWidth]] / 2}]] [to_dbu $y]
    incr moved
  }
}
puts "cts: $moved leaf buffers moved back among their registers"

# Take the builder's tree above the gates out again. It serves a few scattered gates with long
# unbuffered wires that differ by 50 ps and more, so the gate branches get a fan-out of their
# own below. The builder runs on them all the same, because it clones the gates whose
# registers lie far apart and builds the trees below the clones.
proc take_out_buffers {net} {
  set terms {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      lappend terms {*}[take_out_buffers $output]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } else {
      lappend terms $term
    }
  }
  return $terms
}
set gate_branches [lsearch -all -inline -glob [dict keys $branches] *_gates]
foreach name $gate_branches {
  set net [lindex [dict get $branches $name] 1]
  foreach term [take_out_buffers $net] {
    $term disconnect
    $term connect $net
  }
}

# Move every gate, and every clone that the builder made, to the region where it now sits, and
# to a further branch of that region for each GATE_CLASSES threshold at SS that the delay of
# the tree below it passes.
estimate_tree
foreach name $gate_branches {
  foreach term [[lindex [dict get $branches $name] 1] getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set gate [$term getInst]
    set start [clock_at [get_pins [$gate getName]/CLK] SS]
    set spread [arrival_spread [registers_below [[$gate findITerm GCLK] getNet]] SS]
    set kind gates
    if {$start ne "" && [dict size $spread]} {
      set latency [expr {[lindex [dict get $spread [lindex [dict keys $spread] 0]] 1] - $start}]
      set class 0
      foreach threshold $::env(GATE_CLASSES) {
        incr class [expr {$latency > $threshold}]
      }
      if {$class > 0} {
        set kind gates_$class
      }
    }
    set net [branch_net [nearest_region [lindex [centre_of [$gate getBBox]] 0]] $kind]
    if {$net ne [$term getNet]} {
      $term disconnect
      $term connect $net
    }
  }
}

# drop the branches that lost all their gates
dict for {name branch} $branches {
  lassign $branch head net
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $head
    odb::dbNet_destroy $net
    dict unset branches $name
  }
}
set gate_branches [lsearch -all -inline -glob [dict keys $branches] *_gates*]

# fan each gate branch out to its gates: one buffer for every GATE_GROUP_LIMIT gates within
# a square of GATE_GROUP um
set fanout_master [$db findMaster $::env(GATE_FANOUT_BUFFER)]
set gate_tap_master [$db findMaster $::env(GATE_TAP_BUFFER)]
set fanout_count 0
foreach name $gate_branches {
  set net [lindex [dict get $branches $name] 1]
  set groups {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lassign [centre_of [[$term getInst] getBBox]] x y
      dict lappend groups "[expr {int($x / $::env(GATE_GROUP))}] [expr {int($y / $::env(GATE_GROUP))}]" $term
    }
  }
  set split {}
  dict for {key terms} $groups {
    for {set first 0} {$first < [llength $terms]} {incr first $::env(GATE_GROUP_LIMIT)} {
      lappend split [lrange $terms $first [expr {$first + $::env(GATE_GROUP_LIMIT) - 1}]]
    }
  }
  set centres {}
  foreach terms $split {
    set xs [lmap term $terms {lindex [centre_of [[$term getInst] getBBox]] 0}]
    set ys [lmap term $terms {lindex [centre_of [[$term getInst] getBBox]] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lappend centres $x $y
    set output [add_buffer clock_fanout_[incr fanout_count] $fanout_master $x $y $net]
    foreach term $terms {
      $term disconnect
      $term connect $output
    }
  }

  # Move the head into the middle of its fan-out, so that the wires from it differ least, and
  # drive the wire from the tap to it with a tap buffer, which keeps its edge sharp. The
  # branch's delay goes between the two.
  lassign [dict get $branches $name] head net station_x station_y
  set x [expr {[tcl::mathop::+ {*}[lmap {x y} $centres {set x}]] / [llength $split]}]
  set y [expr {[tcl::mathop::+ {*}[lmap {x y} $centres {set y}]] / [llength $split]}]
  $head setLocation [to_dbu [expr {$x - [to_um [[$head getMaster] getWidth]] / 2}]] [to_dbu $y]
  set term [$head findITerm A]
  set wire [add_buffer clock_tap_$name $gate_tap_master $station_x $station_y [$term getNet]]
  $term disconnect
  $term connect $wire
  puts [format "cts: branch %s fanned out to %d gates in %d groups" $name [llength [concat {*}$split]] [llength $split]]
}

# The trunk and the lane branches keep to the rule. The gate branches do not: the global
# router stops on them (GRT-0228, an edge usage past its limit) wherever a wide wire has to
# reach gates in the strips and channels.
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_propagated_clock [all_clocks]

# collect the registers of every branch
set branch_pins {}
dict for {name branch} $branches {
  dict set branch_pins $name [registers_below [lindex $branch 1]]
}

# delay buffers in series ahead of an input pin: count them, add them at a place, take them away
set delay_count 0
proc delays_ahead {term} {
  set count 0
  set driver [[$term getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match clock_delay_* [[$driver getInst] getName]]} {
    incr count
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return $count
}

proc add_delays {term master count x y} {
  for {set index 0} {$index < $count} {incr index} {
    set net [add_buffer clock_delay_[incr ::delay_count] $master $x $y [$term getNet]]
    $term disconnect
    $term connect $net
  }
}

# Lay a head's delay buffers out in a line from the head, north or south along its station,
# DELAY_CHAIN_PITCH um apart. Left at the head, a station's delay buffers (over a hundred
# BUFx2 at pin channel 2 on run top_31) stood within 6 um of one another, and sign-off's
# static drop peaked there at 2.46% on VDD against 1.9% (top sign-off run 03).
proc layout_delays {term x y direction} {
  set count 0
  set driver [[$term getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match clock_delay_* [[$driver getInst] getName]]} {
    incr count
    set inst [$driver getInst]
    set master [$inst getMaster]
    $inst setLocation [to_dbu [expr {$x - [to_um [$master getWidth]] / 2}]] \
      [to_dbu [expr {$y + $direction * $count * $::env(DELAY_CHAIN_PITCH)}]]
    $inst setPlacementStatus PLACED
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
  }
  return $count
}

proc remove_delays {term count} {
  for {set index 0} {$index < $count} {incr index} {
    set net [$term getNet]
    set buffer [[$net getFirstOutput] getInst]
    set input [[$buffer findITerm A] getNet]
    $term disconnect
    $term connect $input
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# Spread the taps and branch heads that stand at one station along it, STATION_PITCH um
# apart, north and south of the trunk in turn. At each pin channel's station up to seven
# BUFx4f to BUFx16f stood within 3 um of the trunk's buffer, with their delay buffers beside
# them: sign-off's static drop peaked at such heaps (2.46% at pin channel 2 on run top_31's
# route, 2.83% on VSS at pin channel 1 on run top_32's), whose M1 and M2 rails feed the
# whole heap, and run 32's route left 36 violations at the stations of pin channels 0 and 1.
# The heap takes every cell named by STATION_SPREAD_NAMES within STATION_REACH um of the
# station, across and along the channel. With taps and heads alone within 3 um, run top_38's
# route kept four BUFx16f in one column of abutting rows 3.3 um west of pin channel 2's
# station (two gate branch heads and the builder's first buffers of two ingress gate trees,
# clkbuf_0_*), beside six more at the station; sign-off's drop on VSS peaked there, 2.13%
# against 1.9%, where run 37's route without them passed.
# The heap is read after a legalization, because a head placed in the middle of its fan-out
# or a first buffer placed among its gates can stand over a bank until then: run top_40's
# tree had two gate branch heads and two ingress gate trees' first buffers centred over pair
# 2's west bank, and the legalizer put all four in one column of abutting rows at the pin
# channel's west edge, 3.3 um from the station, after the spread.
detailed_placement
set station_heaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set listed 0
  foreach pattern $::env(STATION_SPREAD_NAMES) {
    if {[string match $pattern $name]} {
      set listed 1
    }
  }
  if {!$listed} {
    continue
  }
  lassign [centre_of [$inst getBBox]] x y
  set index [nearest_station $x]
  lassign [lindex $stations $index] kind station_x station_y
  if {abs($x - $station_x) < $::env(STATION_REACH) && abs($y - $station_y) < $::env(STATION_REACH)} {
    dict lappend station_heaps $index $inst
  }
}
set spread 0
dict for {index insts} $station_heaps {
  lassign [lindex $stations $index] kind station_x station_y
  set turn 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] {
    incr turn
    set offset [expr {(($turn + 1) / 2) * $::env(STATION_PITCH) * ($turn % 2 ? 1 : -1)}]
    $inst setLocation [to_dbu [expr {$station_x - [to_um [[$inst getMaster] getWidth]] / 2}]] \
      [to_dbu [expr {$station_y + $offset}]]
    incr spread
  }
}
puts "cts: $spread taps and branch heads spread along [dict size $station_heaps] stations"

# The registers of every branch must arrive on average at the port figure, and the lane pins
# together, at the time of the pair that has no delay or, where that is earlier, at the time
# that centres the lane's own registers (LANE_CLOCK_SPAN at SS) on the port figure. Each
# round adds or takes away delay buffers ahead of the taps, by the step each branch showed.
set lane_delay [$db findMaster $::env(LANE_DELAY_BUFFER)]
set branch_delay [$db findMaster $::env(BRANCH_DELAY_BUFFER)]
set target $::env(PORT_CLOCK_ARRIVAL)
foreach {corner early late} $::env(LANE_CLOCK_SPAN) {
  if {$corner eq "SS"} {
    set lane_centre [expr {$target - ($early + $late) / 2.0}]
  }
}
set history {}
for {set round 0} {$round < $::env(BALANCE_ROUNDS)} {incr round} {
  detailed_placement
  estimate_tree
  set wanted {}
  set free {}
  dict for {name tap} $lane_taps {
    set head [lindex $tap 0]
    set arrival [tcl::mathfunc::max {*}[lmap lane [lindex $tap 1] {clock_at [get_pins [$lane getName]/clk] SS}]]
    dict set wanted "$name clk pins" [list $head $arrival "" $lane_delay $::env(LANE_DELAY_GUESS) {*}[centre_of [$head getBBox]]]
    if {[delays_ahead [$head findITerm A]] == 0} {
      lappend free $arrival
    }
    puts [format "cts: round %d, %s clk pins at %.1f ps at SS" $round $name $arrival]
  }
  set reference [tcl::mathfunc::max $lane_centre {*}[expr {[llength $free] ? $free : [lmap {name entry} $wanted {lindex $entry 1}]}]]
  dict for {name entry} $wanted {
    dict set wanted $name [lreplace $entry 2 2 $reference]
  }
  dict for {name branch} $branches {
    set spread [arrival_spread [dict get $branch_pins $name] SS]
    lassign [dict get $spread [expr {[dict exists $spread clk] ? "clk" : [lindex [dict keys $spread] 0]}]] low mean high
    puts [format "cts: round %d, branch %s registers %.1f to %.1f ps, mean %.1f ps at SS" $round $name $low $high $mean]
    dict set wanted "branch $name" [list [lindex $branch 0] $mean $target $branch_delay $::env(BRANCH_DELAY_GUESS) {*}[centre_of [[lindex $branch 0] getBBox]]]
  }
  set changed 0
  dict for {name entry} $wanted {
    lassign $entry head arrival goal master step x y
    set term [$head findITerm A]
    set present [delays_ahead $term]
    if {[dict exists $history $name]} {
      lassign [dict get $history $name] before before_present step
      if {$present != $before_present && ($arrival - $before) / ($present - $before_present) > 1.0} {
        set step [expr {($arrival - $before) / ($present - $before_present)}]
      }
    }
    dict set history $name [list $arrival $present $step]
    set count [expr {round(($goal - $arrival) / $step)}]
    if {$count > 0} {
      add_delays $term $master $count $x $y
      set changed 1
    } elseif {$count < 0 && $present > 0} {
      remove_delays $term [expr {min(-$count, $present)}]
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
  # the heads at one station take turns north and south of it
  set direction 1
  dict for {name entry} $wanted {
    lassign $entry head arrival goal master step x y
    layout_delays [$head findITerm A] $x $y $direction
    set direction [expr {-$direction}]
  }
}

# Legalize, then report the tree at both corners. A lane's registers are counted from its clk
# pin with the span that the lane gives (LANE_CLOCK_SPAN, or its timing view where that is
# later), and skew is taken on each clock alone, as the own clock check takes it. With both
# corners loaded, lite_clk at FF takes the slow corner's latency up to its gate, so its FF
# figures here are only an upper bound.
detailed_placement
optimize_mirroring
estimate_tree
set lane_span {}
foreach {corner early late} $::env(LANE_CLOCK_SPAN) {
  dict set lane_span $corner [list $early $late]
}
foreach corner $::top_corners {
  lassign [dict get $lane_span $corner] lane_early lane_late
  set lane_late [expr {max($lane_late, [lane_latency $corner])}]
  set window {}
  dict for {name tap} $lane_taps {
    foreach lane [lindex $tap 1] {
      set arrival [clock_at [get_pins [$lane getName]/clk] $corner]
      lappend window [expr {$arrival + $lane_early}] [expr {$arrival + $lane_late}]
      puts [format "cts: %s %s clk pin at %.1f ps, its registers %.1f to %.1f ps" $corner [$lane getName] \
        $arrival [expr {$arrival + $lane_early}] [expr {$arrival + $lane_late}]]
    }
  }
  foreach entry $lane_gates {
    lassign $entry lane gate enable
    puts [format "cts: %s %s gate clock at %.1f ps, its enable flop clocked at %.1f ps" $corner [$lane getName] \
      [clock_at [get_pins [$gate getName]/CLK] $corner] [clock_at [get_pins [$enable getName]/CLK] $corner]]
  }
  foreach inst [$block getInsts] {
    if {[string match clock_trunk_* [$inst getName]] || [string match clock_tap_* [$inst getName]]} {
      puts [format "cts: %s %s input at %.1f ps, output at %.1f ps" $corner [$inst getName] \
        [clock_at [get_pins [$inst getName]/A] $corner] [clock_at [get_pins [$inst getName]/Y] $corner]]
    }
  }
  set windows [dict create clk $window]
  dict for {name pins} $branch_pins {
    dict for {clock values} [arrival_spread $pins $corner] {
      lassign $values low mean high count
      puts [format "cts: %s branch %s %s registers %.1f to %.1f ps, mean %.1f ps, %d pins" $corner $name $clock \
        $low $high $mean $count]
      dict lappend windows $clock $low $high
    }
  }
  dict for {clock values} [arrival_spread [register_pins] $corner] {
    lassign $values low mean high count
    puts [format "cts: %s top %s registers %.1f to %.1f ps, mean %.1f ps, %d pins" $corner $clock $low $high $mean $count]
  }
  dict for {clock times} $windows {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "cts: %s flat %s registers %.1f to %.1f ps, skew %.1f ps" $corner $clock $low $high [expr {$high - $low}]]
  }
}

# count the tree's cells and write the database
set cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach {kind pattern} {trunk clock_trunk_* tap clock_tap_* branch clock_branch_* fanout clock_fanout_* delay clock_delay_* local clkbuf_* {gate clone} clone_*} {
    if {[string match $pattern $name]} {
      dict incr cells $kind
    }
  }
}
puts "cts: clock buffers [join [lmap {kind count} $cells {format "%s %d" $kind $count}] {, }]"
check_placement -verbose
global_connect
write_db $::env(OUT_ODB)
