`timescale 1ns / 1ps

module tb_arithmetic;
  import ofe_pkg::LANES;

  localparam int VECTORS = 40000;

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  function automatic logic [11:0] fraction_digits(input logic [5:0] fraction);
    logic [8:0]  padded;
    logic [2:0]  bits;
    logic [11:0] digits;
    padded = {2'b00, fraction, 1'b0};
    for (int digit = 0; digit < 4; digit++) begin
      bits = padded[2 * digit +: 3];
      digits[3 * digit + 2] = bits[2] & ~(bits[1] & bits[0]);
      digits[3 * digit + 1] = (bits == 3'b100) | (bits == 3'b011);
      digits[3 * digit] = bits[1] ^ bits[0];
    end
    return digits;
  endfunction

  // a value of about `bits` bits, so that small and large ones both come up
  function automatic longint spread(input int bits);
    longint value;
    int     size;
    size = $urandom_range(bits, 0);
    value = longint'({$urandom, $urandom}) & ((longint'(1) << size) - 1);
    return $urandom_range(1, 0) ? -value : value;
  endfunction

  function automatic longint saturate(input longint value);
    if (value > 32767) begin
      return 32767;
    end else if (value < -32768) begin
      return -32768;
    end
    return value;
  endfunction

  // vertical lerp
  logic [7:0]  top;
  logic [7:0]  bottom;
  logic [5:0]  fraction;
  logic [13:0] blend;

  ofe_lane_vertical u_vertical (
    .clk      (clk),
    .rst_n    (rst_n),
    .top      (top),
    .bottom   (bottom),
    .fraction (fraction_digits(fraction)),
    .blend    (blend)
  );

  // horizontal lerp and temporal difference
  logic [13:0] left;
  logic [13:0] right;
  logic [7:0]  template_pixel;
  logic [12:0] residual;

  ofe_lane u_lane (
    .clk            (clk),
    .rst_n          (rst_n),
    .left           (left),
    .right          (right),
    .fraction       (fraction_digits(fraction)),
    .template_pixel (template_pixel),
    .residual       (residual)
  );

  // products over the lanes
  localparam int SUM_BITS = 21 + $clog2(LANES);

  logic [LANES-1:0][12:0] lane_residual;
  logic [LANES-1:0][14:0] lane_triple;
  logic [LANES-1:0][8:0]  lane_gradient;
  logic [SUM_BITS-1:0]    products_sum;
  logic [SUM_BITS-1:0]    products_carry;

  ofe_lane_products #(
    .SUM_BITS (SUM_BITS)
  ) u_products (
    .clk      (clk),
    .rst_n    (rst_n),
    .residual (lane_residual),
    .triple   (lane_triple),
    .gradient (lane_gradient),
    .sum      (products_sum),
    .carry    (products_carry)
  );

  // update
  logic [17:0] m_xx;
  logic [17:0] m_xy;
  logic [17:0] m_yy;
  logic [5:0]  exponent;
  logic [26:0] ex;
  logic [26:0] ey;
  logic [15:0] delta_x;
  logic [15:0] delta_y;

  ofe_solver u_solver (
    .clk          (clk),
    .job_clk      (clk),
    .rst_n        (rst_n),
    .job_m_xx     (m_xx),
    .job_m_xy     (m_xy),
    .job_m_yy     (m_yy),
    .job_exponent (exponent),
    .ex           (ex),
    .ey           (ey),
    .delta_x      (delta_x),
    .delta_y      (delta_y)
  );

  int errors;
  int checks;

  task automatic report(input string unit, input string message);
    errors++;
    if (errors <= 20) begin
      $display("%s: %s", unit, message);
    end
  endtask

  initial begin
    longint expect_blend;
    longint expect_residual;
    longint expect_products;
    longint sum_x;
    longint sum_y;
    longint expect_x;
    longint expect_y;
    longint value;
    int     bit_length;
    errors = 0;
    checks = 0;
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    for (int vector = 0; vector < VECTORS; vector++) begin
      top = 8'($urandom);
      bottom = 8'($urandom);
      fraction = 6'($urandom);
      left = 14'($urandom_range(16320, 0));
      right = 14'($urandom_range(16320, 0));
      template_pixel = 8'($urandom);
      if (vector % 8 == 0) begin
        left = $urandom_range(1, 0) ? 14'd0 : 14'd16320;
        right = $urandom_range(1, 0) ? 14'd0 : 14'd16320;
        template_pixel = $urandom_range(1, 0) ? 8'd0 : 8'd255;
      end
      expect_blend = 64 * longint'(top) + (longint'(bottom) - longint'(top)) * longint'(fraction);
      expect_residual = 16 * longint'(template_pixel)
                      - ((64 * longint'(left) + (longint'(right) - longint'(left)) * longint'(fraction) + 128) >>> 8);

      expect_products = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        longint r;
        longint g;
        r = longint'($urandom_range(8160, 0)) - 4080;
        g = longint'($urandom_range(510, 0)) - 255;
        if (vector % 8 == 1) begin
          r = $urandom_range(1, 0) ? 4080 : -4080;
          g = (vector % 16 == 1) ? 255 : -255;
        end
        lane_residual[lane] = 13'(r);
        lane_triple[lane] = 15'(3 * r);
        lane_gradient[lane] = 9'(g);
        expect_products += r * g;
      end

      m_xx = 18'(spread(17));
      m_xy = 18'(spread(17));
      m_yy = 18'(spread(17));
      ex = 27'(spread(26));
      ey = 27'(spread(26));
      sum_x = longint'(signed'(m_xx)) * longint'(signed'(ex)) + longint'(signed'(m_xy)) * longint'(signed'(ey));
      sum_y = longint'(signed'(m_xy)) * longint'(signed'(ex)) + longint'(signed'(m_yy)) * longint'(signed'(ey));

      // mostly an exponent that leaves sum_x near sixteen bits, where every carry counts
      value = sum_x < 0 ? -sum_x : sum_x;
      bit_length = 0;
      while (value != 0) begin
        value = value >>> 1;
        bit_length++;
      end
      exponent = 6'($urandom_range(63, 0));
      if (vector % 4 != 0) begin
        exponent = 6'(bit_length > 13 + 3 ? bit_length - 13 + int'($urandom_range(3, 0)) - 2 : int'($urandom_range(3, 0)));
      end
      if (exponent >= 3) begin
        expect_x = saturate(sum_x >>> (exponent - 3));
        expect_y = saturate(sum_y >>> (exponent - 3));
      end else begin
        expect_x = saturate(sum_x <<< (3 - exponent));
        expect_y = saturate(sum_y <<< (3 - exponent));
      end

      // one cycle for the lane stages, three for the update with its booth digits
      repeat (3) @(negedge clk);
      checks++;
      if (longint'(blend) != expect_blend) begin
        report("vertical", $sformatf("top %0d bottom %0d fraction %0d: %0d, expected %0d", top, bottom, fraction, blend, expect_blend));
      end
      if (longint'(signed'(residual)) != expect_residual) begin
        report("lane", $sformatf("left %0d right %0d fraction %0d pixel %0d: %0d, expected %0d",
                                 left, right, fraction, template_pixel, signed'(residual), expect_residual));
      end
      if (longint'(signed'(SUM_BITS'(products_sum + products_carry))) != expect_products) begin
        report("products", $sformatf("%0d, expected %0d", signed'(SUM_BITS'(products_sum + products_carry)), expect_products));
      end
      if (longint'(signed'(delta_x)) != expect_x || longint'(signed'(delta_y)) != expect_y) begin
        report("update", $sformatf("E %0d: (%0d, %0d), expected (%0d, %0d)", exponent,
                                   signed'(delta_x), signed'(delta_y), expect_x, expect_y));
      end
    end

    $display("%0d vectors through the lane stages and the update", checks);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
