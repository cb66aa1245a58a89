module ofe_engine_frames (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 frame_start,
  input  logic [1:0]           frame_slot,
  input  logic [1:0]           frame_prev_slot,
  input  logic                 frame_track,
  input  logic [2:0]           cfg_iter_max,
  input  logic [7:0]           cfg_epsilon,
  input  logic [15:0]          cfg_outlier_threshold,
  input  logic [31:0]          cfg_w_minimum,
  input  logic [8:0][31:0]     cfg_homography,
  input  logic                 frame_done,

  input  logic [2:0][19:0]     slot_base,
  input  logic [2:0]           slot_complete,
  input  logic [2:0][8:0]      committed_level0,
  input  logic [2:0][7:0]      committed_level1,
  input  logic [2:0][6:0]      committed_level2,
  input  logic [2:0][2:0][5:0] descriptor_committed,
  input  logic [2:0]           pyramid_slot_error,
  input  logic [2:0]           descriptor_slot_error,

  output logic [2:0]           slot_in_use,
  output logic                 frame_valid,
  output logic                 tracking,
  output logic [5:0]           rows_ready,
  output logic [19:0]          current_base,
  output logic [19:0]          previous_base,
  output logic                 slot_error,
  output logic [2:0]           iter_max,
  output logic [7:0]           epsilon,
  output logic [15:0]          outlier_threshold,
  output logic [31:0]          w_minimum,
  output logic [8:0][31:0]     homography
);

  typedef struct packed {
    logic [1:0]       slot;
    logic [1:0]       prev_slot;
    logic [2:0]       iter_max;
    logic [7:0]       epsilon;
    logic [15:0]      outlier_threshold;
    logic [31:0]      w_minimum;
    logic [8:0][31:0] homography;
  } frame_entry_t;

  frame_entry_t incoming;
  frame_entry_t entry [2];
  frame_entry_t head;
  logic [1:0]   entry_valid;
  logic         head_index;
  logic         push;
  logic         push_index;
  logic         head_valid;

  assign push = frame_start && frame_track;
  assign push_index = entry_valid[head_index] ? !head_index : head_index;

  assign incoming.slot = frame_slot;
  assign incoming.prev_slot = frame_prev_slot;
  assign incoming.iter_max = cfg_iter_max;
  assign incoming.epsilon = cfg_epsilon;
  assign incoming.outlier_threshold = cfg_outlier_threshold;
  assign incoming.w_minimum = cfg_w_minimum;
  assign incoming.homography = cfg_homography;

  // two-entry queue, the head being the frame tracked
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      head_index <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (push && (push_index == k[0])) begin
          entry_valid[k] <= 1'b1;
        end else if (frame_done && (head_index == k[0])) begin
          entry_valid[k] <= 1'b0;
        end
      end
      if (frame_done) begin
        head_index <= !head_index;
      end
    end
  end

  // the copies load once a frame, so each sits behind its own clock gate
  for (genvar k = 0; k < 2; k++) begin : gen_entry
    logic         entry_clk;
    frame_entry_t copy;

    ofe_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (push_index == k[0])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        copy <= '0;
      end else begin
        copy <= incoming;
      end
    end

    assign entry[k] = copy;
  end

  assign head = entry[head_index];
  assign head_valid = entry_valid[head_index];

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      slot_in_use[s] = (entry_valid[0] && ((entry[0].slot == s[1:0]) || (entry[0].prev_slot == s[1:0])))
                    || (entry_valid[1] && ((entry[1].slot == s[1:0]) || (entry[1].prev_slot == s[1:0])));
    end
  end

  assign frame_valid = head_valid;
  assign iter_max = head.iter_max;
  assign epsilon = head.epsilon;
  assign outlier_threshold = head.outlier_threshold;
  assign w_minimum = head.w_minimum;
  assign homography = head.homography;
  assign slot_error = pyramid_slot_error[head.slot] || descriptor_slot_error[head.slot] || pyramid_slot_error[head.prev_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracking <= 1'b0;
    end else if (frame_done) begin
      tracking <= 1'b0;
    end else if (head_valid && slot_complete[head.prev_slot]) begin
      tracking <= 1'b1;
    end
  end

  // the tracked frame's slot values, registered off the queue's select path; the
  // committed counts may lag a cycle since they only grow, and rows_ready counts
  // only while tracking, which is low in the cycle after a frame leaves
  logic [8:0]      level0_rows;
  logic [7:0]      level1_rows;
  logic [6:0]      level2_rows;
  logic [2:0][5:0] descriptor_rows;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_base <= '0;
      previous_base <= '0;
      level0_rows <= '0;
      level1_rows <= '0;
      level2_rows <= '0;
      descriptor_rows <= '0;
    end else begin
      current_base <= slot_base[head.slot];
      previous_base <= slot_base[head.prev_slot];
      level0_rows <= committed_level0[head.slot];
      level1_rows <= committed_level1[head.slot];
      level2_rows <= committed_level2[head.slot];
      descriptor_rows <= descriptor_committed[head.slot];
    end
  end

  // grid rows whose pyramid and descriptor rows are committed
  logic [9:0] level0_needed;
  logic [8:0] level1_needed;
  logic [7:0] level2_needed;
  logic       row_committed;

  assign level0_needed = ({1'b0, rows_ready, 3'b000} + 10'd10 > 10'd480) ? 10'd480 : {1'b0, rows_ready, 3'b000} + 10'd10;
  assign level1_needed = ({1'b0, rows_ready, 2'b00} + 9'd8 > 9'd240) ? 9'd240 : {1'b0, rows_ready, 2'b00} + 9'd8;
  assign level2_needed = ({1'b0, rows_ready, 1'b0} + 8'd7 > 8'd120) ? 8'd120 : {1'b0, rows_ready, 1'b0} + 8'd7;

  assign row_committed = ({1'b0, level0_rows} >= level0_needed)
                      && ({1'b0, level1_rows} >= level1_needed)
                      && ({1'b0, level2_rows} >= level2_needed)
                      && (descriptor_rows[0] > rows_ready)
                      && (descriptor_rows[1] > rows_ready)
                      && (descriptor_rows[2] > rows_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_ready <= 6'd0;
    end else if (frame_done) begin
      rows_ready <= 6'd0;
    end else if (tracking && (rows_ready != 6'd60) && row_committed) begin
      rows_ready <= rows_ready + 6'd1;
    end
  end

endmodule
