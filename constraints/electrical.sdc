# drivers
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk pclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]

# loads, north edge
set_load 0.010 [get_ports {clk rst_n pix_* axi_* res_*}]

# loads, west edge
set_load 0.020 [get_ports {pclk presetn apb_* irq test_mode scan_*}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
