module ofe_solver_tree (
  input  logic [29:0]        select_a,
  input  logic [28:0]        single_a,
  input  logic [28:0]        triple_a,
  input  logic [29:0]        select_b,
  input  logic [28:0]        single_b,
  input  logic [28:0]        triple_b,
  output logic [44:0]        sum,
  output logic [44:0]        carry
);

  localparam int WIDTH = 45;
  localparam int DIGITS = 6;
  localparam int ROW_BITS = 29;
  localparam int ROWS = 2 * DIGITS + 1;

  // each row is kept to ROW_BITS with its sign bit inverted, and the
  // -2^(ROW_BITS - 1) that this adds per row is paid back in one constant
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (WIDTH'(2) << (ROW_BITS - 1 + 3 * digit));
    end
    return total;
  endfunction

  // select is {negative, four, three, two, one} of one radix-8 booth digit
  function automatic logic [ROW_BITS-1:0] booth_row(
    input logic [4:0]          select,
    input logic [ROW_BITS-1:0] single,
    input logic [ROW_BITS-1:0] triple
  );
    logic [ROW_BITS-1:0] magnitude;
    magnitude = ({ROW_BITS{select[0]}} & single)
              | ({ROW_BITS{select[1]}} & (single << 1))
              | ({ROW_BITS{select[2]}} & triple)
              | ({ROW_BITS{select[3]}} & (single << 2));
    magnitude = magnitude ^ {ROW_BITS{select[4]}};
    magnitude[ROW_BITS-1] = ~magnitude[ROW_BITS-1];
    return magnitude;
  endfunction

  logic [ROWS-1:0][WIDTH-1:0] rows;

  // the +1 of a negated row rides in the free low bits of the next row
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [ROW_BITS-1:0] row_a;
    logic [ROW_BITS-1:0] row_b;

    assign row_a = booth_row(select_a[5 * digit +: 5], single_a, triple_a);
    assign row_b = booth_row(select_b[5 * digit +: 5], single_b, triple_b);

    if (digit == 0) begin : g_first
      assign rows[digit] = WIDTH'(row_a);
      assign rows[DIGITS + digit] = WIDTH'(row_b);
    end else begin : g_next
      assign rows[digit] = (WIDTH'(row_a) << (3 * digit)) | (WIDTH'(select_a[5 * digit - 1]) << (3 * digit - 3));
      assign rows[DIGITS + digit] = (WIDTH'(row_b) << (3 * digit)) | (WIDTH'(select_b[5 * digit - 1]) << (3 * digit - 3));
    end
  end

  assign rows[ROWS - 1] = sign_constant()
                        | (WIDTH'(select_a[5 * DIGITS - 1] ^ select_b[5 * DIGITS - 1]) << (3 * DIGITS - 3))
                        | (WIDTH'(select_a[5 * DIGITS - 1] & select_b[5 * DIGITS - 1]) << (3 * DIGITS - 2));

  ofe_engine_core_tree #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
