# Lane corners and constraints

# load SS and FF once; the SRAMs have one typical view for both
if {![info exists ::lane_corners]} {
  set ::lane_corners {SS FF}
  define_corners {*}$::lane_corners
  foreach lib $::env(SS_LIBS) {
    read_liberty -corner SS $lib
  }
  foreach lib $::env(FF_LIBS) {
    read_liberty -corner FF $lib
  }
  foreach lib $::env(SRAM_LIBS) {
    read_liberty -corner SS $lib
    read_liberty -corner FF $lib
  }

  # wire parasitics, with clock wires at M5's resistance since the tree runs on M5 and M6
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5

  set_dont_use $::env(DONT_USE)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# constraints; once the tree stands, the port budgets follow its mean arrival
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
read_sdc $::env(SDC_FUNC)
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# print setup and hold per corner
proc report_corners {label} {
  foreach corner {SS FF} {
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
    puts [format "%s: %s setup %.1f ps, hold %.1f ps" $label $corner $setup $hold]
  }
  puts [format "%s: setup tns %.1f ps" $label [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}
