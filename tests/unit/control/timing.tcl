read_lef $::env(CELLS)/lef/sg13g2_tech.lef
read_lef $::env(CELLS)/lef/sg13g2_stdcell.lef
read_liberty $::env(CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $::env(NETLIST)
link_design $::env(TOP)

create_clock -name clk -period 8.51 [get_ports clk]
if {[llength [get_ports -quiet pclk]]} {
  create_clock -name pclk -period 20.0 [get_ports pclk]
  set_clock_groups -asynchronous -group clk -group pclk
}

# north pins keep 3.4 ns of the cycle on each side
set north_inputs {}
set north_outputs {}
foreach port [get_ports -quiet {axi_* res_*}] {
  if {[get_property $port direction] == "input"} {
    lappend north_inputs $port
  } else {
    lappend north_outputs $port
  }
}
if {[llength $north_inputs]} {
  set_input_delay -clock clk 5.11 $north_inputs
}
if {[llength $north_outputs]} {
  set_output_delay -clock clk 5.11 $north_outputs
}
set_load 0.01 [all_outputs]

# no placement yet: buffer on a rough wire model, asking for margin so that repair does not stop at zero slack
set_wire_rc -signal -resistance 0.002 -capacitance 0.0002
set_wire_rc -clock -resistance 0.002 -capacitance 0.0002
set_max_fanout 20 [current_design]
repair_design
repair_timing -setup -setup_margin 2

report_checks -path_delay max -group_path_count 1 -fields {fanout}
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set path [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1]
  puts "worst slack $name [format %.2f [get_property $path slack]] ns"
}
