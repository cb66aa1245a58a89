module ofe_engine_predict (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        frame_valid,
  input  logic        frame_done,

  output logic        predict_request_valid,
  input  logic        predict_request_ready,
  output logic [6:0]  predict_request_column,
  output logic [5:0]  predict_request_row,
  input  logic        predict_response_valid,
  output logic        predict_response_ready,
  input  logic [15:0] predict_d0x,
  input  logic [15:0] predict_d0y,
  input  logic        predict_none,

  output logic        prediction_valid,
  output logic [15:0] prediction_d0x,
  output logic [15:0] prediction_d0y,
  output logic        prediction_none,
  input  logic        prediction_pop
);

  logic       requested_all;
  logic [1:0] outstanding;
  logic       request_accepted;

  // requests run ahead of the fills by two features, which the response queue holds
  assign predict_request_valid = frame_valid && !requested_all && (outstanding != 2'd2);
  assign request_accepted = predict_request_valid && predict_request_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      predict_request_column <= 7'd0;
      predict_request_row <= 6'd0;
    end else if (request_accepted) begin
      if (predict_request_column != 7'd79) begin
        predict_request_column <= predict_request_column + 7'd1;
      end else begin
        predict_request_column <= 7'd0;
        predict_request_row <= (predict_request_row != 6'd59) ? predict_request_row + 6'd1 : 6'd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      requested_all <= 1'b0;
    end else if (frame_done) begin
      requested_all <= 1'b0;
    end else if (request_accepted && (predict_request_column == 7'd79) && (predict_request_row == 6'd59)) begin
      requested_all <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 2'd0;
    end else begin
      outstanding <= outstanding + {1'b0, request_accepted} - {1'b0, prediction_pop};
    end
  end

  // response queue
  logic [1:0]       count;
  logic             read_pointer;
  logic             write_pointer;
  logic [1:0][15:0] queue_d0x;
  logic [1:0][15:0] queue_d0y;
  logic [1:0]       queue_none;
  logic             push;

  assign predict_response_ready = (count != 2'd2);
  assign push = predict_response_valid && predict_response_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      queue_d0x <= '0;
      queue_d0y <= '0;
      queue_none <= '0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, prediction_pop};
      if (prediction_pop) begin
        read_pointer <= !read_pointer;
      end
      if (push) begin
        write_pointer <= !write_pointer;
        queue_d0x[write_pointer] <= predict_d0x;
        queue_d0y[write_pointer] <= predict_d0y;
        queue_none[write_pointer] <= predict_none;
      end
    end
  end

  assign prediction_valid = (count != 2'd0);
  assign prediction_d0x = queue_d0x[read_pointer];
  assign prediction_d0y = queue_d0y[read_pointer];
  assign prediction_none = queue_none[read_pointer];

endmodule
