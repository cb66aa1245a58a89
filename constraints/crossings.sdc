# the resets assert asynchronously and release through two-flop synchronizers, so only their wires to the synchronizers, and to every flop in test mode, are bounded
set_max_delay 8.51 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# the resets have no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n presetn}]

# the configuration bank holds still in pclk while the four-phase request crosses two-flop synchronizers, so only its delay to the capturing flops is bounded
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# the clocks are asynchronous, so the bank and its request have no hold relation
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# status toggles, acknowledges and counters enter two-flop synchronizers or are held until a synchronized request takes them
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# the clocks are asynchronous, so status and acknowledges have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
