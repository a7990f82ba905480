# rec_lane functional mode

# core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable held low so every flop captures its functional input
set_case_analysis 0 [get_ports scan_en]

# test mode held low so the clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]

source constraints/rec_lane.common.sdc
