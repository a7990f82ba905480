# rec_top physical and timing views

set platform $::env(PLATFORM_DIR)

# read LEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $::env(LANE_LEF)

# read Liberty at SS
# The kit's SIMPLE libraries carry timing groups on some outputs that OpenSTA
# skips with a warning each.
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] {
      read_liberty $file
    }
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $::env(LANE_LIB_SS)

set_thread_count 4
