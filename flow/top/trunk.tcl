# rec_top clock trunk wire model

# Estimate every net from placement, then the nets under the trunk's rule again on the
# rule's layers. The trunk's resistance per micron is the layer's times TRUNK_RESISTANCE_SCALE
# and its capacitance the layer's, as the global router's estimate keeps it. The scale is not
# the rule's width ratio (0.2): the detailed route takes the trunk down through M2 to M5, at
# the default width and through via stacks, wherever it meets a station's taps. On run
# top_42's route, sign-off's extraction gives 55.7 ps from clock_trunk_2 at pin channel 2's
# station to the first delay buffer at pin channel 0's, against 12.7 ps estimated at the
# rule's width and 54.8 ps at the layers' default resistance (scale 1.0); at the width ratio
# the tree gave the branches at pin channel 0 about 40 ps too much delay, and sign-off's
# worst setup path launched there 130 ps after its capture on a branch at pin channel 2.
# The local trees keep the clock wire model that corners.tcl sets.
proc estimate_tree {} {
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule clock_trunk]
  if {$rule eq "NULL"} {
    return
  }

  # find the nets under the rule
  set nets {}
  foreach net [$block getNets] {
    set net_rule [$net getNonDefaultRule]
    if {$net_rule ne "NULL" && [$net_rule getName] eq "clock_trunk"} {
      lappend nets [$net getName]
    }
  }

  # switch the clock wires to the rule's, one direction from each of its layers
  set saved {}
  foreach scene [sta::scenes] {
    dict set saved $scene [list [est::wire_clk_resistance $scene] [est::wire_clk_capacitance $scene]]
    foreach layer [[[ord::get_db] getTech] getLayers] {
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL" || [$layer_rule getWidth] <= [$layer getWidth]} {
        continue
      }
      set resistance [expr {[est::layer_resistance $layer $scene] * $::env(TRUNK_RESISTANCE_SCALE)}]
      set capacitance [est::layer_capacitance $layer $scene]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        est::set_h_wire_clk_rc_cmd $scene $resistance $capacitance
      } else {
        est::set_v_wire_clk_rc_cmd $scene $resistance $capacitance
      }
    }
  }

  # estimate the trunk's nets, then put the clock wires back
  foreach name $nets {
    est::estimate_parasitic_net [get_nets $name]
  }
  foreach scene [sta::scenes] {
    lassign [dict get $saved $scene] resistance capacitance
    est::set_h_wire_clk_rc_cmd $scene $resistance $capacitance
    est::set_v_wire_clk_rc_cmd $scene $resistance $capacitance
  }
  return [llength $nets]
}
