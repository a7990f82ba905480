# Lane abstract for the top level

read_db $::env(IN_ODB)

# write the LEF view
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)
  exit
}

# write the Liberty view at one corner, from the func constraints without port drivers
foreach lib [concat $::env(CORNER_LIBS) $::env(SRAM_LIBS)] {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set ::rec_timing_view 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
write_timing_model -library_name rec_lane_$::env(CORNER) -cell_name rec_lane $::env(OUT)
