module ofe_pyramid_filter #(
  parameter int WIDTH = 640
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sum_valid,
  input  logic [11:0] sum,
  input  logic [9:0]  position,

  output logic        pixel_valid,
  output logic [7:0]  pixel_value,
  output logic        busy
);

  logic        input_valid;
  logic [11:0] input_sum;
  logic        input_first;
  logic        input_even;
  logic        input_edge;
  logic [11:0] sum1;
  logic [11:0] sum2;
  logic [11:0] sum3;
  logic [11:0] sum4;
  logic [11:0] tap0;
  logic [11:0] tap1;
  logic [11:0] tap2;
  logic [11:0] tap3;
  logic [11:0] tap4;
  logic [15:0] total;
  logic        even_output;
  logic        edge_output;
  logic        late_valid;
  logic [7:0]  late_value;

  // the vertical sums are registered first, as both kernels do not fit one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_sum <= '0;
      input_first <= 1'b0;
      input_even <= 1'b0;
      input_edge <= 1'b0;
    end else begin
      input_valid <= sum_valid;
      if (sum_valid) begin
        input_sum <= sum;
        input_first <= (position == 10'd2);
        input_even <= !position[0] && (position >= 10'd2);
        input_edge <= (position == 10'(WIDTH - 1));
      end
    end
  end

  assign even_output = input_valid && input_even;
  assign edge_output = input_valid && input_edge;

  // taps 2x'-2 to 2x'+2, clamped to the row
  always_comb begin
    tap0 = sum4;
    tap1 = sum3;
    tap2 = sum2;
    tap3 = sum1;
    tap4 = input_sum;
    if (input_first) begin
      tap0 = sum2;
      tap1 = sum2;
    end
    if (input_edge) begin
      tap0 = sum3;
      tap1 = sum2;
      tap2 = sum1;
      tap3 = input_sum;
    end
  end

  // kernel sum with rounding
  assign total = 16'd128 + 16'(tap0) + 16'(tap4) + ((16'(tap1) + 16'(tap3)) << 2) + (16'(tap2) << 2) + (16'(tap2) << 1);
  assign busy = input_valid || late_valid || pixel_valid;

  // the last output of a row goes out a cycle late to keep outputs two cycles apart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum1 <= '0;
      sum2 <= '0;
      sum3 <= '0;
      sum4 <= '0;
      pixel_valid <= 1'b0;
      pixel_value <= '0;
      late_valid <= 1'b0;
      late_value <= '0;
    end else begin
      if (input_valid) begin
        sum1 <= input_sum;
        sum2 <= sum1;
        sum3 <= sum2;
        sum4 <= sum3;
      end
      pixel_valid <= even_output || late_valid;
      pixel_value <= late_valid ? late_value : total[15:8];
      late_valid <= edge_output;
      late_value <= total[15:8];
    end
  end

endmodule
