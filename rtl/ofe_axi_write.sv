module ofe_axi_write (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [1:0]        request_valid,
  output logic [1:0]        request_ready,
  input  logic [1:0][31:0]  request_address,
  input  logic [1:0][5:0]   request_beats,
  input  logic [1:0][7:0]   request_tag,

  input  logic [1:0]        data_valid,
  output logic [1:0]        data_ready,
  input  logic [1:0][127:0] data,

  output logic [1:0]        done_valid,
  output logic [7:0]        done_tag,
  output logic              done_error,

  output logic              event_write_error,

  output logic [31:0]       axi_wr_awaddr,
  output logic [7:0]        axi_wr_awlen,
  output logic [2:0]        axi_wr_awsize,
  output logic [1:0]        axi_wr_awburst,
  output logic              axi_wr_awvalid,
  input  logic              axi_wr_awready,
  output logic [127:0]      axi_wr_wdata,
  output logic [15:0]       axi_wr_wstrb,
  output logic              axi_wr_wlast,
  output logic              axi_wr_wvalid,
  input  logic              axi_wr_wready,
  input  logic [1:0]        axi_wr_bresp,
  input  logic              axi_wr_bvalid,
  output logic              axi_wr_bready
);

  localparam int DEPTH = 8;

  logic        grant;
  logic        last_grant;
  logic        idle;
  logic        accept;
  logic [31:0] chosen_address;
  logic [5:0]  chosen_beats;
  logic [8:0]  chosen_end;
  logic        chosen_fits;
  logic [7:0]  chosen_room;
  logic [5:0]  chosen_first;

  logic        active_client;
  logic [1:0]  aw_left;
  logic [27:0] aw_word;
  logic [5:0]  aw_length;
  logic [5:0]  aw_rest_length;
  logic        aw_ready;
  logic        aw_issue;
  logic [27:0] address_word;
  logic [5:0]  address_length;

  logic [5:0]  w_left;
  logic [5:0]  w_burst_left;
  logic        w_valid;
  logic        w_ready;
  logic        w_issue;

  logic [DEPTH-1:0]      entry_client;
  logic [DEPTH-1:0][7:0] entry_tag;
  logic [DEPTH-1:0]      entry_split;
  logic [2:0]  entry_write;
  logic [2:0]  entry_read;
  logic [3:0]  entry_count;
  logic        entry_pop;

  logic        response_valid;
  logic [1:0]  response_code;
  logic        response_error;
  logic        response_second;
  logic        response_error_sum;
  logic        response_final;

  // round robin between the clients, one request at a time
  assign idle = (aw_left == 2'd0) && (w_left == 6'd0);
  assign grant = (request_valid[0] && request_valid[1]) ? !last_grant : request_valid[1];
  assign request_ready[0] = idle && !entry_count[3] && !grant;
  assign request_ready[1] = idle && !entry_count[3] && grant;
  assign accept = |(request_valid & request_ready);

  assign chosen_address = request_address[grant];
  assign chosen_beats = request_beats[grant];
  assign chosen_end = {1'b0, chosen_address[11:4]} + {3'd0, chosen_beats};
  assign chosen_fits = chosen_end <= 9'd256;
  assign chosen_room = 8'd0 - chosen_address[11:4];
  assign chosen_first = chosen_fits ? chosen_beats : chosen_room[5:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= 1'b0;
      active_client <= 1'b0;
    end else if (accept) begin
      last_grant <= grant;
      active_client <= grant;
    end
  end

  // bursts, split at the 4 KB page
  assign aw_issue = (aw_left != 2'd0) && aw_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_left <= '0;
      aw_word <= '0;
      aw_length <= '0;
      aw_rest_length <= '0;
    end else if (accept) begin
      aw_left <= chosen_fits ? 2'd1 : 2'd2;
      aw_word <= chosen_address[31:4];
      aw_length <= chosen_first - 6'd1;
      aw_rest_length <= chosen_beats - chosen_first - 6'd1;
    end else if (aw_issue) begin
      aw_left <= aw_left - 2'd1;
      aw_word <= {aw_word[27:8] + 20'd1, 8'h00};
      aw_length <= aw_rest_length;
    end
  end

  ofe_axi_slice #(
    .WIDTH (34)
  ) u_address_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (aw_left != 2'd0),
    .in_ready  (aw_ready),
    .in_data   ({aw_word, aw_length}),
    .out_valid (axi_wr_awvalid),
    .out_ready (axi_wr_awready),
    .out_data  ({address_word, address_length})
  );

  assign axi_wr_awaddr = {address_word, 4'h0};
  assign axi_wr_awlen = {2'd0, address_length};
  assign axi_wr_awsize = 3'd4;
  assign axi_wr_awburst = 2'd1;

  // data beats of the active request
  assign w_valid = (w_left != 6'd0) && data_valid[active_client];
  assign w_issue = w_valid && w_ready;
  assign data_ready[0] = (w_left != 6'd0) && w_ready && !active_client;
  assign data_ready[1] = (w_left != 6'd0) && w_ready && active_client;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_left <= '0;
      w_burst_left <= '0;
    end else if (accept) begin
      w_left <= chosen_beats;
      w_burst_left <= chosen_first;
    end else if (w_issue) begin
      w_left <= w_left - 6'd1;
      if (w_burst_left == 6'd1) begin
        w_burst_left <= w_left - 6'd1;
      end else begin
        w_burst_left <= w_burst_left - 6'd1;
      end
    end
  end

  ofe_axi_slice #(
    .WIDTH (129)
  ) u_data_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (w_valid),
    .in_ready  (w_ready),
    .in_data   ({w_burst_left == 6'd1, data[active_client]}),
    .out_valid (axi_wr_wvalid),
    .out_ready (axi_wr_wready),
    .out_data  ({axi_wr_wlast, axi_wr_wdata})
  );

  assign axi_wr_wstrb = {16{1'b1}};

  // requests awaiting their responses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_client <= '0;
      entry_tag <= '0;
      entry_split <= '0;
    end else if (accept) begin
      entry_client[entry_write] <= grant;
      entry_tag[entry_write] <= request_tag[grant];
      entry_split[entry_write] <= !chosen_fits;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_write <= '0;
      entry_read <= '0;
      entry_count <= '0;
    end else begin
      if (accept) begin
        entry_write <= entry_write + 3'd1;
      end
      if (entry_pop) begin
        entry_read <= entry_read + 3'd1;
      end
      if (accept && !entry_pop) begin
        entry_count <= entry_count + 4'd1;
      end else if (entry_pop && !accept) begin
        entry_count <= entry_count - 4'd1;
      end
    end
  end

  // responses, registered at the pins and always accepted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_wr_bready <= 1'b0;
      response_valid <= 1'b0;
      response_code <= '0;
    end else begin
      axi_wr_bready <= 1'b1;
      response_valid <= axi_wr_bvalid && axi_wr_bready;
      response_code <= axi_wr_bresp;
    end
  end

  assign response_error = response_code != 2'b00;
  assign response_final = !entry_split[entry_read] || response_second;
  assign entry_pop = response_valid && response_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_second <= 1'b0;
      response_error_sum <= 1'b0;
    end else if (response_valid) begin
      response_second <= !response_final;
      response_error_sum <= !response_final && response_error;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid <= '0;
      done_tag <= '0;
      done_error <= 1'b0;
      event_write_error <= 1'b0;
    end else begin
      done_valid[0] <= entry_pop && !entry_client[entry_read];
      done_valid[1] <= entry_pop && entry_client[entry_read];
      if (entry_pop) begin
        done_tag <= entry_tag[entry_read];
        done_error <= response_error_sum || response_error;
      end
      event_write_error <= response_valid && response_error;
    end
  end

endmodule
