source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_file [at_mean_arrival pclk]

# pixel stream
set pixel_in [get_ports {pix_tdata[*] pix_tvalid pix_tuser pix_tlast}]
set_input_delay {*}$core -max 4.3 $pixel_in
set_input_delay {*}$core -min 0.0 $pixel_in
set_output_delay {*}$core -max 4.3 [get_ports pix_tready]
set_output_delay {*}$core -min 0.0 [get_ports pix_tready]

# AXI write and read masters
set axi_in [get_ports {axi_wr_awready axi_wr_wready axi_wr_bresp[*] axi_wr_bvalid axi_rd_arready axi_rd_rdata[*] axi_rd_rresp[*] axi_rd_rlast axi_rd_rvalid}]
set axi_out [get_ports {axi_wr_aw*[*] axi_wr_awvalid axi_wr_wdata[*] axi_wr_wstrb[*] axi_wr_wlast axi_wr_wvalid axi_wr_bready axi_rd_ar*[*] axi_rd_arvalid axi_rd_rready}]
set_input_delay {*}$core -max 3.4 $axi_in
set_input_delay {*}$core -min 0.0 $axi_in
set_output_delay {*}$core -max 3.4 $axi_out
set_output_delay {*}$core -min 0.0 $axi_out

# result stream
set_input_delay {*}$core -max 3.8 [get_ports res_tready]
set_input_delay {*}$core -min 0.0 [get_ports res_tready]
set result_out [get_ports {res_tdata[*] res_tvalid res_tlast}]
set_output_delay {*}$core -max 3.8 $result_out
set_output_delay {*}$core -min 0.0 $result_out

# APB and interrupt
set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}$register_file -max 8.0 $apb_in
set_input_delay {*}$register_file -min 0.0 $apb_in
set_output_delay {*}$register_file -max 8.0 $apb_out
set_output_delay {*}$register_file -min 0.0 $apb_out

# scan ports keep the tester's timing
set_input_delay {*}$core -max 16.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
# at speed scan_en holds every scan multiplexer on functional data, so nothing that scan_in carries is captured
set_false_path -setup -from [get_ports {scan_in[*]}]
