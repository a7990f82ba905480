# rec_lane ports, derates and limits shared by both modes

# variation: 5% on cells and nets, 10% on the SRAMs, which have a typical view only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach sram {fakeram7_64x256 fakeram_256x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}

# port electrical environment; the timing views are written without the driver,
# because write_timing_model would count it into every arc
if {![info exists ::rec_timing_view] || !$::rec_timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# port budgets against the mean clock arrival at the lane's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Each lane port has a register at the lane edge and one in the top strip beside it.
# Inputs: top clock-to-output 56 ps at SS, a BUFx4 across the strip 39 ps and its wire, so 110 ps late;
# at FF the same path is no faster than 20 ps.
# Outputs: the wire and buffer to the strip register 50 ps and its setup 17 ps at SS, so 70 ps late;
# its hold of 12 ps is covered by the buffer's own delay, so 0 ps early.

# ingress beat bus and staging credits
set inputs [get_ports {in_valid in_data[*] in_bytes[*] in_last in_drop in_seq[*] in_start_row[*]}]
set outputs [get_ports {in_free_valid in_free_rows[*]}]
set_input_delay {*}$outside -max 110 $inputs
set_input_delay {*}$outside -min 20 $inputs
set_output_delay {*}$outside -max 70 $outputs
set_output_delay {*}$outside -min 0 $outputs

# history reads and window floor
set inputs [get_ports {hist_req_credit hist_rsp_valid hist_rsp_data[*]}]
set outputs [get_ports {hist_req_valid hist_req_row[*] hist_floor_valid hist_floor_row[*]}]
set_input_delay {*}$outside -max 110 $inputs
set_input_delay {*}$outside -min 20 $inputs
set_output_delay {*}$outside -max 70 $outputs
set_output_delay {*}$outside -min 0 $outputs

# drain to the egress
set inputs [get_ports {out_credit}]
set outputs [get_ports {out_desc_valid out_desc_seq[*] out_desc_beats[*] out_valid out_data[*] out_bytes[*] out_last out_raw out_refs[*] out_seq[*]}]
set_input_delay {*}$outside -max 110 $inputs
set_input_delay {*}$outside -min 20 $inputs
set_output_delay {*}$outside -max 70 $outputs
set_output_delay {*}$outside -min 0 $outputs

# reset, configuration and status
set inputs [get_ports {rst_n cfg_compress_en cfg_anchor_mask[*]}]
set outputs [get_ports {lane_busy evt_packet evt_raw evt_refs[*]}]
set_input_delay {*}$outside -max 110 $inputs
set_input_delay {*}$outside -min 20 $inputs
set_output_delay {*}$outside -max 70 $outputs
set_output_delay {*}$outside -min 0 $outputs

# scan chains and test controls
set inputs [get_ports {scan_en test_mode scan_in[*]}]
set outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 110 $inputs
set_input_delay {*}$outside -min 20 $inputs
set_output_delay {*}$outside -max 70 $outputs
set_output_delay {*}$outside -min 0 $outputs
