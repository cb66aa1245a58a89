module ofe_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [13:0]        left,
  input  logic [13:0]        right,
  input  logic [11:0]        fraction,
  input  logic [7:0]         template_pixel,
  output logic [12:0]        residual
);

  localparam int ROW_BITS = 16;
  localparam int DIGITS = 4;
  localparam int WIDTH = 22;

  // r = 16 T - J folded into one sum: (4096 T - 64 left + (left - right) fraction + 127) >> 8.
  // the constant also holds the ones of the inverted 64 left, its +1, and
  // the payback of the inverted sign bit of every booth row
  function automatic logic [WIDTH-1:0] offset_constant();
    logic [WIDTH-1:0] total;
    total = WIDTH'(127) + WIDTH'(1) + WIDTH'(63) + (WIDTH'(3) << 20);
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (WIDTH'(1) << (ROW_BITS - 1 + 2 * digit));
    end
    return total;
  endfunction

  logic [14:0]            difference;
  logic [13:0]            left_inverted;
  logic [6:0][WIDTH-1:0]  rows;
  logic [WIDTH-1:0]       sum;
  logic [WIDTH-1:0]       carry;
  logic [WIDTH-1:0]       total;

  assign difference = {1'b0, left} - {1'b0, right};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0]          select;
    logic [ROW_BITS-1:0] magnitude;
    logic [ROW_BITS-1:0] row;

    assign select = fraction[3 * digit +: 3];
    assign magnitude = ({ROW_BITS{select[0]}} & {difference[14], difference})
                     | ({ROW_BITS{select[1]}} & {difference, 1'b0});
    assign row = (magnitude ^ {ROW_BITS{select[2]}}) ^ {1'b1, {(ROW_BITS - 1){1'b0}}};

    if (digit == 0) begin : g_first
      assign rows[digit] = WIDTH'(row);
    end else begin : g_next
      assign rows[digit] = (WIDTH'(row) << (2 * digit)) | (WIDTH'(fraction[3 * digit - 1]) << (2 * digit - 2));
    end
  end

  assign rows[4] = WIDTH'(template_pixel) << 12;
  assign left_inverted = ~left;
  assign rows[5] = WIDTH'(left_inverted) << 6;
  assign rows[6] = offset_constant();

  ofe_engine_core_tree #(
    .ROWS  (7),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

  assign total = sum + carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual <= '0;
    end else begin
      residual <= total[20:8];
    end
  end

endmodule
