# rec_top functional mode

# core clock
create_clock -name clk -period 943 [get_ports clk]

# AXI4-Lite clock
# The divider's clock gate passes every other clk pulse, so lite_clk is high for
# one clk high phase in two (edges 1, 2 and 5 of clk). The ICG has no arc from
# ENA to GCLK, so a plain generated clock on GCLK takes its latency through CLK
# alone and needs no -combinational clock ahead of it.
set lite_gate [get_cells -filter "ref_name =~ ICG*" {*lite*}]
create_generated_clock -name lite_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins -of_objects $lite_gate -filter "direction == output"]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
# Hold the scan controls inactive, so that every clock gate follows its enable
# and every scan flop captures its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
# Every budget counts from the mean clock arrival at this level's registers,
# so the fabric and the AXI4-Lite master must clock their own port registers
# at that same instant. The figure that they build to is 545 ps after the clk
# pin at SS, on clk and on lite_clk alike: the specification's 595 ps cap less
# half of its 100 ps skew limit, so that the port registers can sit on the mean
# while no register of the level passes the cap. The tree gets any padding at
# its root, where it is common to every sink and adds no OCV between them.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set lite_outside [at_mean_arrival lite_clk]

# AXI4-Stream ingress
set ingress_in [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid s_axis_tuser[*]}]
set_input_delay {*}$outside -max 425 $ingress_in
set_input_delay {*}$outside -min 0 $ingress_in
set_output_delay {*}$outside -max 425 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# AXI4-Stream egress
set egress_out [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid m_axis_tuser[*]}]
set_output_delay {*}$outside -max 425 $egress_out
set_output_delay {*}$outside -min 0 $egress_out
set_input_delay {*}$outside -max 425 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# AXI4-Lite phase
# lite_phase is a clk-domain output that the AXI4-Lite master samples on clk to
# align its own divided clock, so it takes the stream ports' budget.
set_output_delay {*}$outside -max 425 [get_ports lite_phase]
set_output_delay {*}$outside -min 0 [get_ports lite_phase]

# AXI4-Lite
set lite_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set lite_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$lite_outside -max 940 $lite_in
set_input_delay {*}$lite_outside -min 0 $lite_in
set_output_delay {*}$lite_outside -max 940 $lite_out
set_output_delay {*}$lite_outside -min 0 $lite_out

# AXI4-Lite reset flag
# lite_reset is a clk register that forces the AXI4-Lite handshake outputs low.
# rec_clocks takes a reset only at a clk edge that is also a lite_clk edge, so
# the flag changes only there, and an assertion in rec_clocks checks it in
# every simulation. Its path to those outputs therefore launches one clk
# cycle earlier than the timer assumes, a whole lite_clk cycle before capture.
set lite_flag [get_cells u_clocks/lite_reset*]
set lite_handshake [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rvalid}]
set_multicycle_path 2 -setup -start -from $lite_flag -to $lite_handshake
set_multicycle_path 1 -hold -start -from $lite_flag -to $lite_handshake

# resets
# rst_n and s_axil_aresetn are asynchronous to clk and enter only rec_sync
# synchronizers. Bound the wire to each first stage at one clk period and
# drop its hold check, which a synchronizer does not need.
set resets [get_ports {rst_n s_axil_aresetn}]
set_max_delay 943 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# scan
# scan_in feeds the lanes' chains and scan_out ends the top's own, so both
# are live paths in this mode too. They take the stream ports' budget rather
# than an exception.
set_input_delay {*}$outside -max 425 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 425 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
