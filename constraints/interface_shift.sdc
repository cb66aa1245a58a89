source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_file [at_mean_arrival pclk]

# core ports and scan chains
set core_in [get_ports {pix_tdata[*] pix_tvalid pix_tuser pix_tlast axi_wr_awready axi_wr_wready axi_wr_bresp[*] axi_wr_bvalid axi_rd_arready axi_rd_rdata[*] axi_rd_rresp[*] axi_rd_rlast axi_rd_rvalid res_tready scan_in[*]}]
set core_out [get_ports {pix_tready axi_wr_aw*[*] axi_wr_awvalid axi_wr_wdata[*] axi_wr_wstrb[*] axi_wr_wlast axi_wr_wvalid axi_wr_bready axi_rd_ar*[*] axi_rd_arvalid axi_rd_rready res_tdata[*] res_tvalid res_tlast scan_out[*]}]
set_input_delay {*}$core -max 16.0 $core_in
set_input_delay {*}$core -min 0.0 $core_in
set_output_delay {*}$core -max 16.0 $core_out
set_output_delay {*}$core -min 0.0 $core_out

# APB and interrupt
set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}$register_file -max 16.0 $apb_in
set_input_delay {*}$register_file -min 0.0 $apb_in
set_output_delay {*}$register_file -max 16.0 $apb_out
set_output_delay {*}$register_file -min 0.0 $apb_out
