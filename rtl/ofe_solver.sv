module ofe_solver (
  input  logic               clk,
  input  logic               job_clk,
  input  logic               rst_n,

  input  logic [17:0]        job_m_xx,
  input  logic [17:0]        job_m_xy,
  input  logic [17:0]        job_m_yy,
  input  logic [5:0]         job_exponent,

  input  logic signed [26:0] ex,
  input  logic signed [26:0] ey,
  output logic [15:0]        delta_x,
  output logic [15:0]        delta_y
);

  // radix-8 booth digits, five bits each as {negative, four, three, two, one}.
  // the digit is -4 b3 + 2 b2 + b1 + b0, its size 2 s2 + s1 + s0
  function automatic logic [29:0] booth(input logic [17:0] value);
    logic [18:0] padded;
    logic [3:0]  bits;
    logic [2:0]  size;
    logic [29:0] digits;
    padded = {value, 1'b0};
    for (int digit = 0; digit < 6; digit++) begin
      bits = padded[3 * digit +: 4];
      size = bits[2:0] ^ {3{bits[3]}};
      digits[5 * digit + 4] = bits[3] & ~(bits[2] & bits[1] & bits[0]);
      digits[5 * digit + 3] = size[2] & size[1] & size[0];
      digits[5 * digit + 2] = size[2] & (size[1] ^ size[0]);
      digits[5 * digit + 1] = (~size[2] & size[1] & size[0]) | (size[2] & ~size[1] & ~size[0]);
      digits[5 * digit] = ~size[2] & (size[1] ^ size[0]);
    end
    return digits;
  endfunction

  // the three low zeros turn the shift by E - 3 into a right shift by E. only
  // sixteen bits leave the shifter, and overflow is read from the sum itself
  function automatic logic [15:0] scale(input logic [44:0] total, input logic [5:0] exponent);
    logic signed [47:0] widened;
    logic [47:0]        shifted;
    logic [47:0]        above;
    widened = signed'({total, 3'b000});
    shifted = widened >>> exponent;
    above = {48{1'b1}} << ({1'b0, exponent} + 7'd15);
    if (((widened ^ {48{widened[47]}}) & above) == '0) begin
      return shifted[15:0];
    end else if (widened[47]) begin
      return 16'h8000;
    end else begin
      return 16'h7fff;
    end
  endfunction

  logic [29:0] select_xx;
  logic [29:0] select_xy;
  logic [29:0] select_yy;
  logic [5:0]  exponent;

  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_xx <= '0;
      select_xy <= '0;
      select_yy <= '0;
      exponent <= '0;
    end else begin
      select_xx <= booth(job_m_xx);
      select_xy <= booth(job_m_xy);
      select_yy <= booth(job_m_yy);
      exponent <= job_exponent;
    end
  end

  // loop cycle 1, products in carry-save form
  logic [28:0] single_x;
  logic [28:0] single_y;
  logic [28:0] triple_x;
  logic [28:0] triple_y;
  logic [44:0] tree_x_sum;
  logic [44:0] tree_x_carry;
  logic [44:0] tree_y_sum;
  logic [44:0] tree_y_carry;
  logic [44:0] sum_x;
  logic [44:0] carry_x;
  logic [44:0] sum_y;
  logic [44:0] carry_y;

  assign single_x = 29'(ex);
  assign single_y = 29'(ey);
  assign triple_x = single_x + (single_x << 1);
  assign triple_y = single_y + (single_y << 1);

  ofe_solver_tree u_tree_x (
    .select_a (select_xx),
    .single_a (single_x),
    .triple_a (triple_x),
    .select_b (select_xy),
    .single_b (single_y),
    .triple_b (triple_y),
    .sum      (tree_x_sum),
    .carry    (tree_x_carry)
  );

  ofe_solver_tree u_tree_y (
    .select_a (select_xy),
    .single_a (single_x),
    .triple_a (triple_x),
    .select_b (select_yy),
    .single_b (single_y),
    .triple_b (triple_y),
    .sum      (tree_y_sum),
    .carry    (tree_y_carry)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_x <= '0;
      carry_x <= '0;
      sum_y <= '0;
      carry_y <= '0;
    end else begin
      sum_x <= tree_x_sum;
      carry_x <= tree_x_carry;
      sum_y <= tree_y_sum;
      carry_y <= tree_y_carry;
    end
  end

  // loop cycle 2, final add, shift by E - 3 and saturation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_x <= '0;
      delta_y <= '0;
    end else begin
      delta_x <= scale(sum_x + carry_x, exponent);
      delta_y <= scale(sum_y + carry_y, exponent);
    end
  end

endmodule
