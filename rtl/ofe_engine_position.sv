module ofe_engine_position (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       advance,
  output logic       job_context,
  output logic [1:0] job_level,
  output logic [5:0] pair,
  output logic [5:0] row,
  output logic [1:0] index,
  output logic       last
);

  // jobs run A.L2, B.L2, A.L1, B.L1, A.L0, B.L0 for each pair of grid columns
  assign last = job_context && (job_level == 2'd0) && (pair == 6'd39) && (row == 6'd59);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_context <= 1'b0;
      job_level <= 2'd2;
      pair <= 6'd0;
      row <= 6'd0;
      index <= 2'd0;
    end else if (advance) begin
      job_context <= !job_context;
      index <= index + 2'd1;
      if (job_context) begin
        if (job_level != 2'd0) begin
          job_level <= job_level - 2'd1;
        end else begin
          job_level <= 2'd2;
          if (pair != 6'd39) begin
            pair <= pair + 6'd1;
          end else begin
            pair <= 6'd0;
            if (row != 6'd59) begin
              row <= row + 6'd1;
            end else begin
              row <= 6'd0;
            end
          end
        end
      end
    end
  end

endmodule
