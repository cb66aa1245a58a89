module ofe_tensor_gradient #(
  parameter int WIDTH = 640
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              column_valid,
  input  logic [9:0]        column_x,
  input  logic [8:0]        column_y,
  input  logic [7:0]        column_top,
  input  logic [7:0]        column_middle,
  input  logic [7:0]        column_bottom,

  output logic              gradient_valid,
  output logic [9:0]        gradient_x,
  output logic [8:0]        gradient_y,
  output logic [8:0]        gradient_ix,
  output logic [8:0]        gradient_iy
);

  logic [7:0]        middle1;
  logic [7:0]        middle2;
  logic [8:0]        vertical1;
  logic [8:0]        row1;
  logic              last_pending;

  // pixel x-1 goes out with column x, the last pixel of a row a cycle after its column
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      middle1 <= '0;
      middle2 <= '0;
      vertical1 <= '0;
      row1 <= '0;
      last_pending <= 1'b0;
      gradient_valid <= 1'b0;
      gradient_x <= '0;
      gradient_y <= '0;
      gradient_ix <= '0;
      gradient_iy <= '0;
    end else begin
      last_pending <= column_valid && (column_x == 10'(WIDTH - 1));
      gradient_valid <= last_pending || (column_valid && (column_x != 10'd0));
      if (last_pending) begin
        gradient_x <= 10'(WIDTH - 1);
        gradient_y <= row1;
        gradient_ix <= {1'b0, middle1} - {1'b0, middle2};
        gradient_iy <= vertical1;
      end else if (column_valid) begin
        gradient_x <= column_x - 10'd1;
        gradient_y <= column_y;
        gradient_ix <= {1'b0, column_middle} - {1'b0, (column_x == 10'd1) ? middle1 : middle2};
        gradient_iy <= vertical1;
      end
      if (column_valid) begin
        middle1 <= column_middle;
        middle2 <= middle1;
        vertical1 <= {1'b0, column_bottom} - {1'b0, column_top};
        row1 <= column_y;
      end
    end
  end

endmodule
