module ofe_axi_slice #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic             spare_valid_next;
  logic [WIDTH-1:0] spare_data;
  logic             out_load;

  assign out_load = !out_valid || out_ready;

  always_comb begin
    spare_valid_next = spare_valid;
    if (out_load) begin
      spare_valid_next = 1'b0;
    end else if (in_valid && in_ready) begin
      spare_valid_next = 1'b1;
    end
  end

  // in_ready is its own flop so that it is low in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      spare_valid <= spare_valid_next;
      in_ready <= !spare_valid_next;
      if (out_load) begin
        out_valid <= spare_valid || (in_valid && in_ready);
      end
    end
  end

  // data registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_data <= '0;
    end else if (in_ready) begin
      spare_data <= in_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (out_load) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

endmodule
