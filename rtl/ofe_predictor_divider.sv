module ofe_predictor_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [42:0] numerator,
  input  logic [34:0] denominator,
  input  logic [9:0]  position,
  output logic        finished,
  output logic [15:0] displacement
);

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    STEP,
    FINISH
  } phase_t;

  phase_t      phase;
  logic [4:0]  count;
  logic        negative;
  logic        saturated;
  logic [34:0] remainder;
  logic [16:0] quotient;

  // floor(n / w) = ~(~n / w) for negative n, so only magnitudes are divided
  logic [47:0] magnitude;

  assign magnitude = {numerator[41:0], 6'd0} ^ {48{numerator[42]}};

  // restoring step, or the saturation check against w * 2^17
  logic [35:0] candidate;
  logic [35:0] difference;
  logic        fits;

  assign candidate = (phase == CHECK) ? {1'b0, remainder} : {remainder, quotient[16]};
  assign difference = candidate - {1'b0, denominator};
  assign fits = !difference[35];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      count <= 5'd0;
      negative <= 1'b0;
      saturated <= 1'b0;
      remainder <= '0;
      quotient <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            negative <= numerator[42];
            remainder <= {4'd0, magnitude[47:17]};
            quotient <= magnitude[16:0];
            phase <= CHECK;
          end
        end
        CHECK: begin
          saturated <= fits;
          count <= 5'd0;
          if (fits) begin
            phase <= FINISH;
          end else begin
            phase <= STEP;
          end
        end
        STEP: begin
          remainder <= fits ? difference[34:0] : candidate[34:0];
          quotient <= {quotient[15:0], fits};
          count <= count + 5'd1;
          if (count == 5'd16) begin
            phase <= FINISH;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // subtract 64 times the position and saturate
  logic [17:0] quotient_signed;
  logic [18:0] offset;

  assign quotient_signed = negative ? {1'b1, ~quotient} : {1'b0, quotient};
  assign offset = {quotient_signed[17], quotient_signed} - {3'd0, position, 6'd0};

  always_comb begin
    if (saturated) begin
      displacement = negative ? 16'h8000 : 16'h7FFF;
    end else if (offset[18] && (offset[17:15] != 3'b111)) begin
      displacement = 16'h8000;
    end else if (!offset[18] && (offset[17:15] != 3'b000)) begin
      displacement = 16'h7FFF;
    end else begin
      displacement = offset[15:0];
    end
  end

  assign finished = (phase == FINISH);

endmodule
