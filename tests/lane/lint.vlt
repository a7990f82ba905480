`verilator_config
// The shared package also serves the top level, so the lane leaves some constants unused.
lint_off -rule UNUSEDPARAM -file "*/rtl/rec_pkg.sv"
// Scan chains are stitched at insertion, so the scan inputs have no load in the RTL.
lint_off -rule UNUSEDSIGNAL -file "*/rtl/rec_lane.sv" -match "*scan_in*"
// The history aligner takes rows from its own response queue and needs no slot count.
lint_off -rule PINCONNECTEMPTY -file "*/rtl/lane_verify.sv" -match "*free_slots*"
