`verilator_config
lint_off -file "*/sg13g2_stdcell.v"
lint_off -file "*/sg13g2_udp.v"
lint_off -rule UNUSEDPARAM -file "*/ofe_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/ofe_axi_read.sv" -match "*'request_address'[3:0]*"
lint_off -rule UNUSEDSIGNAL -file "*/ofe_axi_read.sv" -match "*'page_room'[7:3]*"
lint_off -rule UNUSEDSIGNAL -file "*/ofe_axi_write.sv" -match "*'chosen_address'[3:0]*"
lint_off -rule UNUSEDSIGNAL -file "*/ofe_axi_write.sv" -match "*'chosen_room'[7:6]*"
lint_off -rule UNUSEDSIGNAL -file "*/ofe_registers.sv" -match "*'apb_paddr'[1:0]*"
lint_off -rule SYNCASYNCNET -file "*/ofe_registers.sv"
