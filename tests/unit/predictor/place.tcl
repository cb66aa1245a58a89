set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set platform /opt/orfs/flow/platforms/ihp-sg13g2

read_lef $cells/lef/sg13g2_tech.lef
read_lef $cells/lef/sg13g2_stdcell.lef
read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog build/predictor/synth/ofe_predictor.v
link_design ofe_predictor

initialize_floorplan -utilization 55 -aspect_ratio 1 -core_space 10 -site CoreSite
source $platform/make_tracks.tcl
place_pins -hor_layers Metal3 -ver_layers Metal2

# ports get a quarter of the period on each side, as a stand-in for the neighbouring units
create_clock -name clk -period 8.51 [get_ports clk]
set_clock_uncertainty 0.26 [get_clocks clk]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 2.1 -clock clk $inputs
set_output_delay 2.1 -clock clk [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 $inputs
set_load 0.01 [all_outputs]
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

global_placement -density 0.65
estimate_parasitics -placement
repair_design
puts "before repair_timing"
report_worst_slack -max -digits 3
repair_timing -setup
estimate_parasitics -placement
puts "after repair_timing"
report_worst_slack -max -digits 3
report_checks -path_delay max -group_path_count 5 -digits 3 -fields {fanout cap slew}
report_design_area
