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

# With scan_en at 1 every flop takes its scan input, so the functional paths between the two clocks, which
# end at flop D pins, capture nothing in shift. They keep the other modes' bound on their delay and no hold
# check; the scan paths between the clocks (the lockup latches and the scan inputs they feed) keep both checks.
foreach {launch capture} {pclk clk clk pclk} {
  set functional {}
  foreach pin [all_registers -clock $capture -edge_triggered -data_pins] {
    if {[string match */D [get_full_name $pin]]} {
      lappend functional $pin
    }
  }
  # functional data from the other clock, bounded as in the other modes
  set_max_delay 8.51 -ignore_clock_latency -from [get_clocks $launch] -to $functional
  # and not captured while shifting, so without a hold relation
  set_false_path -hold -from [get_clocks $launch] -to $functional
}
