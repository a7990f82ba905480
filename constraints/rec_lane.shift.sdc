# rec_lane scan shift mode

# core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable held high so every flop shifts its scan input
set_case_analysis 1 [get_ports scan_en]

# test mode held high so every clock gate stays open
set_case_analysis 1 [get_ports test_mode]

source constraints/rec_lane.common.sdc
