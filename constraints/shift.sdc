# clocks, both from one tester source at 25 MHz, their edges aligned at the pins
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.26 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# test mode lets the reset ports drive the flops directly
set_case_analysis 1 [get_ports test_mode]
# shift sets the scan multiplexers to the chain and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# the tester holds both resets released while it shifts and captures
set_case_analysis 1 [get_ports {rst_n presetn}]
