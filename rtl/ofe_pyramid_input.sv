module ofe_pyramid_input (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] pix_tdata,
  input  logic        pix_tvalid,
  output logic        pix_tready,
  input  logic        pix_tuser,
  input  logic        pix_tlast,

  output logic        head_valid,
  output logic [15:0] head_data,
  output logic        head_user,
  output logic        head_last,
  input  logic        head_pop
);

  logic [1:0][17:0] entry;
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             accept;
  logic             take;

  assign accept = pix_tvalid && pix_tready;
  assign take = head_pop && head_valid;
  assign head_valid = (count != 2'd0);
  assign head_user = entry[read_pointer][17];
  assign head_last = entry[read_pointer][16];
  assign head_data = entry[read_pointer][15:0];

  always_comb begin
    count_next = count;
    if (accept && !take) begin
      count_next = count + 2'd1;
    end else if (take && !accept) begin
      count_next = count - 2'd1;
    end
  end

  // two-entry skid buffer, the pins land straight in an entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      pix_tready <= 1'b0;
    end else begin
      if (accept) begin
        entry[write_pointer] <= {pix_tuser, pix_tlast, pix_tdata};
        write_pointer <= !write_pointer;
      end
      if (take) begin
        read_pointer <= !read_pointer;
      end
      count <= count_next;
      pix_tready <= (count_next != 2'd2);
    end
  end

endmodule
