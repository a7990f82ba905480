# rec_top scan shift mode

# core clock
# test_mode opens every clock gate and selects clk onto the AXI4-Lite tree,
# so one clock reaches every chain and lite_clk does not exist in this mode.
create_clock -name clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode
# Hold scan_en high, so that every scan flop takes its scan input. test_mode is
# high in this mode too, but it stays free here: OpenSTA passes no clock edge
# through a clock gate whose SE pin is held at 1 by case analysis, so holding
# it would leave every flop behind a gate, each lane flop among them, untimed.
# A free test_mode times the clock through every gate, as it opens them all.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The history banks have a typical view only, so they carry 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets
# Budgets count from the mean clock arrival at this level's registers, as in
# functional mode. Functional ports keep their functional figures against clk,
# and the scan ports get a quarter of the shift period on each side.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan, with test_mode, which reaches the clock gates' SE pins
set_input_delay {*}$outside -max 2500 [get_ports {scan_in[*] test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*] test_mode}]
set_output_delay {*}$outside -max 2500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# AXI4-Stream
set stream_in [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid s_axis_tuser[*] m_axis_tready}]
set stream_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid m_axis_tuser[*] lite_phase}]
set_input_delay {*}$outside -max 425 $stream_in
set_input_delay {*}$outside -min 0 $stream_in
set_output_delay {*}$outside -max 425 $stream_out
set_output_delay {*}$outside -min 0 $stream_out

# AXI4-Lite
set lite_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set lite_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$outside -max 940 $lite_in
set_input_delay {*}$outside -min 0 $lite_in
set_output_delay {*}$outside -max 940 $lite_out
set_output_delay {*}$outside -min 0 $lite_out

# resets
# rst_n and s_axil_aresetn are asynchronous to clk and enter only rec_sync
# synchronizers. Bound the wire to each first stage at one functional clk
# period and drop its hold check, which a synchronizer does not need.
set resets [get_ports {rst_n s_axil_aresetn}]
set_max_delay 943 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
