module bank_model (
  input  logic             clk,
  input  logic [3:0]       read_enable,
  input  logic [3:0][7:0]  read_address,
  output logic [3:0][63:0] read_data
);

  logic [63:0]      memory [4][256];
  logic [3:0][63:0] macro_data;

  always @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (read_enable[bank]) begin
        macro_data[bank] <= memory[bank][read_address[bank]];
      end else begin
        macro_data[bank] <= 'x;
      end
    end
    read_data <= macro_data;
  end

endmodule
