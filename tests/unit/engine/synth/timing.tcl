set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out_dir $::env(OUT_DIR)

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $out_dir/ofe_engine_synth.v
link_design ofe_engine

create_clock -name clk -period 8.51 [get_ports clk]
set_clock_uncertainty 0.26 [get_clocks clk]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports {clk rst_n}]]
set_output_delay 0 -clock clk [all_outputs]
set_false_path -from [get_ports rst_n]

# logic depth only: nothing is placed, so wires are all but left out and only fanout is buffered
initialize_floorplan -die_area {0 0 2200 1400} -core_area {10 10 2190 1390} -site CoreSite
set_wire_rc -signal -resistance 0.0001 -capacitance 0.0001
set_wire_rc -clock -resistance 0.0001 -capacitance 0.0001
repair_design -max_wire_length 400
repair_timing -setup -skip_pin_swap

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -digits 3 -fields {fanout cap slew}
report_wns
