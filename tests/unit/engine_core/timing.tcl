set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count 2

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $::env(NETLIST)
link_design ofe_engine_core
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

create_clock -name clk -period 8.51 [get_ports clk]
set_clock_uncertainty 0.26 [get_clocks clk]
set inputs [delete_from_list [all_inputs] [get_ports {clk rst_n}]]
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 $inputs
set_false_path -from [get_ports rst_n]

# scan flops as in the block, then a rough placement so that wires and buffers count
set_dft_config -max_chains 1
scan_replace
initialize_floorplan -site CoreSite -utilization 55 -aspect_ratio 1 -core_space 10
make_tracks
place_pins -hor_layers Metal3 -ver_layers Metal2
global_placement -density 0.65
estimate_parasitics -placement
repair_design
report_wns
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3
repair_timing -setup -setup_margin 0
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3
report_wns
report_tns
