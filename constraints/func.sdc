# clocks
create_clock -name clk -period 8.51 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.26 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# functional mode uses the reset synchronizers
set_case_analysis 0 [get_ports test_mode]
# functional mode holds the scan multiplexers on functional data and lets clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
