module ofe_lane_vertical (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  top,
  input  logic [7:0]  bottom,
  input  logic [11:0] fraction,
  output logic [13:0] blend
);

  localparam int ROW_BITS = 10;
  localparam int DIGITS = 4;

  // rows keep their own width with the sign bit inverted, paid back here
  function automatic logic [13:0] sign_constant();
    logic [13:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (14'd1 << (ROW_BITS - 1 + 2 * digit));
    end
    return total;
  endfunction

  logic [8:0]       difference;
  logic [5:0][13:0] rows;
  logic [13:0]      sum;
  logic [13:0]      carry;

  // 64 top + (bottom - top) fraction, the fraction as radix-4 booth digits
  assign difference = {1'b0, bottom} - {1'b0, top};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0]          select;
    logic [ROW_BITS-1:0] magnitude;
    logic [ROW_BITS-1:0] row;

    assign select = fraction[3 * digit +: 3];
    assign magnitude = ({ROW_BITS{select[0]}} & {difference[8], difference})
                     | ({ROW_BITS{select[1]}} & {difference, 1'b0});
    assign row = (magnitude ^ {ROW_BITS{select[2]}}) ^ {1'b1, {(ROW_BITS - 1){1'b0}}};

    if (digit == 0) begin : g_first
      assign rows[digit] = 14'(row);
    end else begin : g_next
      assign rows[digit] = (14'(row) << (2 * digit)) | (14'(fraction[3 * digit - 1]) << (2 * digit - 2));
    end
  end

  assign rows[4] = {top, 6'b000000};
  assign rows[5] = sign_constant();

  ofe_engine_core_tree #(
    .ROWS  (6),
    .WIDTH (14)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blend <= '0;
    end else begin
      blend <= sum + carry;
    end
  end

endmodule
