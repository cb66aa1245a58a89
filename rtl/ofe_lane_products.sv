module ofe_lane_products
  import ofe_pkg::LANES;
#(
  parameter int SUM_BITS = 21 + $clog2(LANES)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [LANES-1:0][12:0]  residual,
  input  logic [LANES-1:0][14:0]  triple,
  input  logic [LANES-1:0][8:0]   gradient,
  output logic [SUM_BITS-1:0]     sum,
  output logic [SUM_BITS-1:0]     carry
);

  localparam int ROW_BITS = 16;
  localparam int DIGITS = 3;
  localparam int WIDTH = SUM_BITS;
  localparam int ROWS = DIGITS * LANES + 1;
  localparam int COUNT_BITS = $clog2(LANES + 1);

  // payback of the inverted sign bit of every booth row
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (WIDTH'(LANES) << (ROW_BITS - 1 + 3 * digit));
    end
    return total;
  endfunction

  logic [ROWS-1:0][WIDTH-1:0] rows;
  logic [LANES-1:0]           last_negative;
  logic [COUNT_BITS-1:0]      negative_count;
  logic [WIDTH-1:0]           tree_sum;
  logic [WIDTH-1:0]           tree_carry;

  // sum over the lanes of r times the gradient, the gradient as radix-8 booth digits
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [ROW_BITS-1:0] single;
    logic [ROW_BITS-1:0] three;
    logic [9:0]          padded;
    logic [DIGITS-1:0]   negatives;

    assign single = ROW_BITS'(signed'(residual[lane]));
    assign three = ROW_BITS'(signed'(triple[lane]));
    assign padded = {gradient[lane], 1'b0};

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      logic [3:0]          bits;
      logic [2:0]          size;
      logic                one;
      logic                two;
      logic                three_times;
      logic                four;
      logic [ROW_BITS-1:0] magnitude;
      logic [ROW_BITS-1:0] row;

      // the digit is -4 b3 + 2 b2 + b1 + b0, its size 2 s2 + s1 + s0
      assign bits = padded[3 * digit +: 4];
      assign size = bits[2:0] ^ {3{bits[3]}};
      assign negatives[digit] = bits[3] & ~(bits[2] & bits[1] & bits[0]);
      assign one = ~size[2] & (size[1] ^ size[0]);
      assign two = (~size[2] & size[1] & size[0]) | (size[2] & ~size[1] & ~size[0]);
      assign three_times = size[2] & (size[1] ^ size[0]);
      assign four = size[2] & size[1] & size[0];
      assign magnitude = ({ROW_BITS{one}} & single)
                       | ({ROW_BITS{two}} & (single << 1))
                       | ({ROW_BITS{three_times}} & three)
                       | ({ROW_BITS{four}} & (single << 2));
      assign row = (magnitude ^ {ROW_BITS{negatives[digit]}}) ^ {1'b1, {(ROW_BITS - 1){1'b0}}};

      // the +1 of a negated row rides in the free low bits of the next row
      if (digit == 0) begin : g_first
        assign rows[DIGITS * lane] = WIDTH'(row);
      end else begin : g_next
        assign rows[DIGITS * lane + digit] = (WIDTH'(row) << (3 * digit)) | (WIDTH'(negatives[digit - 1]) << (3 * digit - 3));
      end
    end

    assign last_negative[lane] = negatives[DIGITS - 1];
  end

  always_comb begin
    negative_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      negative_count = negative_count + COUNT_BITS'(last_negative[lane]);
    end
  end

  assign rows[ROWS - 1] = sign_constant() | (WIDTH'(negative_count) << (3 * DIGITS - 3));

  ofe_engine_core_tree #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
      carry <= '0;
    end else begin
      sum <= tree_sum;
      carry <= tree_carry;
    end
  end

endmodule
