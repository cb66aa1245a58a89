module ofe_predictor (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             request_valid,
  output logic             request_ready,
  input  logic [6:0]       request_column,
  input  logic [5:0]       request_row,
  input  logic [8:0][31:0] homography,
  input  logic [31:0]      w_minimum,
  output logic             response_valid,
  input  logic             response_ready,
  output logic [15:0]      d0x,
  output logic [15:0]      d0y,
  output logic             none
);

  typedef enum logic [1:0] {
    IDLE,
    PRODUCT,
    DIVIDE,
    RESPOND
  } state_t;

  typedef enum logic [1:0] {
    SUM_W,
    SUM_U,
    SUM_V
  } sum_t;

  state_t     state;
  sum_t       sum;
  logic [3:0] step;
  logic [6:0] column;
  logic [5:0] row;

  logic [9:0] x;
  logic [9:0] y;

  assign x = {column, 3'b100};
  assign y = {1'b0, row, 3'b100};

  // coefficients of the sum in progress
  logic [31:0] x_selected;
  logic [31:0] y_selected;
  logic [31:0] x_coefficient;
  logic [31:0] y_coefficient;
  logic [40:0] constant;

  always_comb begin
    case (sum)
      SUM_W: begin
        x_selected = homography[6];
        y_selected = homography[7];
        constant = {homography[8][31], homography[8], 8'd0};
      end
      SUM_U: begin
        x_selected = homography[0];
        y_selected = homography[1];
        constant = {{9{homography[2][31]}}, homography[2]};
      end
      default: begin
        x_selected = homography[3];
        y_selected = homography[4];
        constant = {{9{homography[5][31]}}, homography[5]};
      end
    endcase
  end

  // shift-add over the bits of x and y, least significant first
  // h8 enters as h8 * 256, so that taking w from bit 8 up floors the whole sum.
  // the coefficients come from flops because the ports arrive too late for the 41-bit carry chain.
  logic [40:0] sum_high;
  logic [9:0]  sum_low;
  logic [3:0]  bit_index;
  logic [40:0] x_term;
  logic [40:0] y_term;
  logic [40:0] step_sum;

  assign bit_index = step - 4'd1;
  assign x_term = x[bit_index] ? {{9{x_coefficient[31]}}, x_coefficient} : 41'd0;
  assign y_term = y[bit_index] ? {{9{y_coefficient[31]}}, y_coefficient} : 41'd0;
  assign step_sum = sum_high + x_term + y_term;

  // finished sums
  logic [42:0] numerator;
  logic [35:0] w;
  logic [31:0] w_threshold;
  logic        w_low;

  assign numerator = {sum_high[32:0], sum_low};
  assign w = {sum_high[33:0], sum_low[9:8]};
  assign w_threshold = ($signed(w_minimum) > 32'sd0) ? w_minimum : 32'd1;
  assign w_low = $signed(w) < $signed({4'd0, w_threshold});

  // division
  logic [34:0] denominator;
  logic        divide_start;
  logic        divide_finished;
  logic [15:0] displacement;

  assign divide_start = (state == PRODUCT) && (step == 4'd11) && (sum != SUM_W);

  ofe_predictor_divider u_divider (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (divide_start),
    .numerator    (numerator),
    .denominator  (denominator),
    .position     ((sum == SUM_U) ? x : y),
    .finished     (divide_finished),
    .displacement (displacement)
  );

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      sum <= SUM_W;
      step <= 4'd0;
      column <= 7'd0;
      row <= 6'd0;
      x_coefficient <= '0;
      y_coefficient <= '0;
      sum_high <= '0;
      sum_low <= '0;
      denominator <= '0;
      d0x <= 16'd0;
      d0y <= 16'd0;
      none <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_valid) begin
            column <= request_column;
            row <= request_row;
            sum <= SUM_W;
            step <= 4'd0;
            state <= PRODUCT;
          end
        end
        PRODUCT: begin
          step <= step + 4'd1;
          if (step == 4'd0) begin
            x_coefficient <= x_selected;
            y_coefficient <= y_selected;
            sum_high <= constant;
          end else if (step != 4'd11) begin
            sum_high <= {step_sum[40], step_sum[40:1]};
            sum_low <= {step_sum[0], sum_low[9:1]};
          end else if (sum != SUM_W) begin
            state <= DIVIDE;
          end else begin
            denominator <= w[34:0];
            none <= w_low;
            d0x <= 16'd0;
            d0y <= 16'd0;
            sum <= SUM_U;
            step <= 4'd0;
            if (w_low) begin
              state <= RESPOND;
            end
          end
        end
        DIVIDE: begin
          if (divide_finished) begin
            if (sum == SUM_U) begin
              d0x <= displacement;
              sum <= SUM_V;
              step <= 4'd0;
              state <= PRODUCT;
            end else begin
              d0y <= displacement;
              state <= RESPOND;
            end
          end
        end
        default: begin
          if (response_ready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign request_ready = (state == IDLE);
  assign response_valid = (state == RESPOND);

endmodule
