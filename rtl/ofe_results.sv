module ofe_results (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        record_valid,
  output logic        record_ready,
  input  logic [63:0] record_data,
  input  logic        record_last,

  output logic [63:0] res_tdata,
  output logic        res_tvalid,
  input  logic        res_tready,
  output logic        res_tlast
);

  ofe_axi_slice #(
    .WIDTH (65)
  ) u_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (record_valid),
    .in_ready  (record_ready),
    .in_data   ({record_last, record_data}),
    .out_valid (res_tvalid),
    .out_ready (res_tready),
    .out_data  ({res_tlast, res_tdata})
  );

endmodule
