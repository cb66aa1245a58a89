module ofe_axi_read (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         request_valid,
  output logic         request_ready,
  input  logic [31:0]  request_address,
  input  logic [2:0]   request_beats,
  input  logic [15:0]  request_tag,

  output logic         data_valid,
  input  logic         data_ready,
  output logic [127:0] data,
  output logic         data_last,
  output logic         data_error,
  output logic [15:0]  data_tag,

  output logic         event_read_error,

  output logic [31:0]  axi_rd_araddr,
  output logic [7:0]   axi_rd_arlen,
  output logic [2:0]   axi_rd_arsize,
  output logic [1:0]   axi_rd_arburst,
  output logic         axi_rd_arvalid,
  input  logic         axi_rd_arready,
  input  logic [127:0] axi_rd_rdata,
  input  logic [1:0]   axi_rd_rresp,
  input  logic         axi_rd_rlast,
  input  logic         axi_rd_rvalid,
  output logic         axi_rd_rready
);

  localparam int DEPTH = 16;

  logic        accept;
  logic        tags_full;
  logic        request_split;

  logic        pending_valid;
  logic [27:0] pending_word;
  logic [2:0]  pending_beats;
  logic [8:0]  pending_end;
  logic        pending_fits;
  logic [7:0]  page_room;
  logic [2:0]  burst_beats;
  logic        burst_ready;
  logic        burst_issue;

  logic [DEPTH-1:0][15:0] tag_entry;
  logic [DEPTH-1:0]       split_entry;
  logic [3:0]  tag_write;
  logic [3:0]  tag_read;
  logic [4:0]  tag_count;
  logic        tag_pop;

  logic        beat_last;
  logic [1:0]  beat_response;
  logic        second_burst;
  logic        beat_taken;
  logic [27:0] address_word;
  logic [1:0]  address_length;

  // request acceptance
  assign tags_full = tag_count[4];
  assign request_ready = !tags_full && (!pending_valid || (burst_ready && pending_fits));
  assign accept = request_valid && request_ready;
  assign request_split = ({1'b0, request_address[11:4]} + {6'b0, request_beats}) > 9'd256;

  // split at the 4 KB page
  assign pending_end = {1'b0, pending_word[7:0]} + {6'b0, pending_beats};
  assign pending_fits = pending_end <= 9'd256;
  assign page_room = 8'd0 - pending_word[7:0];
  assign burst_beats = pending_fits ? pending_beats : page_room[2:0];
  assign burst_issue = pending_valid && burst_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_word <= '0;
      pending_beats <= '0;
    end else if (accept) begin
      pending_valid <= 1'b1;
      pending_word <= request_address[31:4];
      pending_beats <= request_beats;
    end else if (burst_issue) begin
      if (pending_fits) begin
        pending_valid <= 1'b0;
      end else begin
        pending_word <= {pending_word[27:8] + 20'd1, 8'h00};
        pending_beats <= pending_beats - burst_beats;
      end
    end
  end

  // address channel
  ofe_axi_slice #(
    .WIDTH (30)
  ) u_address_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (pending_valid),
    .in_ready  (burst_ready),
    .in_data   ({pending_word, 2'(burst_beats - 3'd1)}),
    .out_valid (axi_rd_arvalid),
    .out_ready (axi_rd_arready),
    .out_data  ({address_word, address_length})
  );

  assign axi_rd_araddr = {address_word, 4'h0};
  assign axi_rd_arlen = {6'd0, address_length};
  assign axi_rd_arsize = 3'd4;
  assign axi_rd_arburst = 2'd1;

  // tags of outstanding requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_entry <= '0;
      split_entry <= '0;
    end else if (accept) begin
      tag_entry[tag_write] <= request_tag;
      split_entry[tag_write] <= request_split;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_write <= '0;
      tag_read <= '0;
      tag_count <= '0;
    end else begin
      if (accept) begin
        tag_write <= tag_write + 4'd1;
      end
      if (tag_pop) begin
        tag_read <= tag_read + 4'd1;
      end
      if (accept && !tag_pop) begin
        tag_count <= tag_count + 5'd1;
      end else if (tag_pop && !accept) begin
        tag_count <= tag_count - 5'd1;
      end
    end
  end

  // data channel
  ofe_axi_slice #(
    .WIDTH (131)
  ) u_data_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (axi_rd_rvalid),
    .in_ready  (axi_rd_rready),
    .in_data   ({axi_rd_rlast, axi_rd_rresp, axi_rd_rdata}),
    .out_valid (data_valid),
    .out_ready (data_ready),
    .out_data  ({beat_last, beat_response, data})
  );

  assign beat_taken = data_valid && data_ready;
  assign data_tag = tag_entry[tag_read];
  assign data_last = beat_last && (!split_entry[tag_read] || second_burst);
  assign data_error = beat_response != 2'b00;
  assign tag_pop = beat_taken && data_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_burst <= 1'b0;
    end else if (beat_taken && beat_last) begin
      second_burst <= !data_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_read_error <= 1'b0;
    end else begin
      event_read_error <= beat_taken && data_error;
    end
  end

endmodule
