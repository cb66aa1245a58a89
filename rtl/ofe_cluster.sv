module ofe_cluster
  import ofe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        feature_valid,
  output logic        feature_ready,
  input  logic [63:0] feature_data,

  output logic        record_valid,
  input  logic        record_ready,
  output logic [63:0] record_data,
  output logic        record_last,

  output logic        event_box_overflow,
  output logic        event_frame_done,
  output logic [15:0] frames_tracked
);

  localparam int BOXES = 32;

  typedef enum logic [3:0] {
    ACCEPT,
    DECIDE,
    READ,
    MERGE,
    JOIN,
    SEARCH,
    SEARCH_END,
    WRITE,
    BOX_READ,
    BOX_FIRST,
    BOX_SECOND,
    SUMMARY
  } state_t;

  state_t state;

  // feature record fields
  logic [15:0] feature_flow_x;
  logic [15:0] feature_flow_y;
  logic [6:0]  feature_column;
  logic [5:0]  feature_row;
  logic        feature_outlying;
  logic        feature_error;

  assign feature_flow_x = feature_data[15:0];
  assign feature_flow_y = feature_data[31:16];
  assign feature_column = feature_data[38:32];
  assign feature_row = feature_data[44:39];
  assign feature_outlying = feature_data[55];
  assign feature_error = feature_data[58];

  logic accept;

  assign feature_ready = (state == ACCEPT) && !record_valid;
  assign accept = feature_valid && feature_ready;

  // incoming box: the cell, joined with the boxes it touches, then written back whole
  logic        incoming_clk;
  logic        incoming_load;
  logic [6:0]  incoming_first_column;
  logic [6:0]  incoming_last_column;
  logic [5:0]  incoming_first_row;
  logic [5:0]  incoming_last_row;
  logic [12:0] incoming_cells;
  logic [28:0] incoming_flow_x_sum;
  logic [28:0] incoming_flow_y_sum;
  logic        outlying;
  logic        frame_end;

  // table read port, one cycle behind its index, and the union of the entry read with the incoming box
  logic        read_enable;
  logic [4:0]  read_index;
  logic [6:0]  read_first_column;
  logic [6:0]  read_last_column;
  logic [5:0]  read_first_row;
  logic [5:0]  read_last_row;
  logic [12:0] read_cells;
  logic [28:0] read_flow_x_sum;
  logic [28:0] read_flow_y_sum;
  logic [6:0]  union_first_column;
  logic [6:0]  union_last_column;
  logic [5:0]  union_first_row;
  logic [12:0] union_cells;
  logic [28:0] union_flow_x_sum;
  logic [28:0] union_flow_y_sum;

  assign union_first_column = (read_first_column < incoming_first_column) ? read_first_column : incoming_first_column;
  assign union_last_column = (read_last_column > incoming_last_column) ? read_last_column : incoming_last_column;
  assign union_first_row = (read_first_row < incoming_first_row) ? read_first_row : incoming_first_row;
  assign union_cells = read_cells + incoming_cells;
  assign union_flow_x_sum = read_flow_x_sum + incoming_flow_x_sum;
  assign union_flow_y_sum = read_flow_y_sum + incoming_flow_y_sum;

  assign incoming_load = accept || (state == MERGE) || (state == JOIN);

  ofe_clock_gate u_incoming_gate (
    .clk         (clk),
    .enable      (incoming_load),
    .test_enable (scan_en),
    .gated_clk   (incoming_clk)
  );

  // the incoming box always holds the current cell, which lies on the box's last row
  always_ff @(posedge incoming_clk or negedge rst_n) begin
    if (!rst_n) begin
      incoming_first_column <= '0;
      incoming_last_column <= '0;
      incoming_first_row <= '0;
      incoming_last_row <= '0;
      incoming_cells <= '0;
      incoming_flow_x_sum <= '0;
      incoming_flow_y_sum <= '0;
      outlying <= 1'b0;
      frame_end <= 1'b0;
    end else if (state == ACCEPT) begin
      incoming_first_column <= feature_column;
      incoming_last_column <= feature_column;
      incoming_first_row <= feature_row;
      incoming_last_row <= feature_row;
      incoming_cells <= 13'd1;
      incoming_flow_x_sum <= 29'(signed'(feature_flow_x));
      incoming_flow_y_sum <= 29'(signed'(feature_flow_y));
      outlying <= feature_outlying;
      frame_end <= (feature_column == 7'(GRID_COLUMNS - 1)) && (feature_row == 6'(GRID_ROWS - 1));
    end else begin
      incoming_first_column <= union_first_column;
      incoming_last_column <= union_last_column;
      incoming_first_row <= union_first_row;
      incoming_cells <= union_cells;
      incoming_flow_x_sum <= union_flow_x_sum;
      incoming_flow_y_sum <= union_flow_y_sum;
    end
  end

  // neighbours
  logic       above_labelled;
  logic [4:0] above_label;
  logic       left_labelled;
  logic [4:0] left_label;
  logic       above;
  logic       left;
  logic       neighbours_differ;
  logic [4:0] lower_label;
  logic [4:0] higher_label;

  assign above = above_labelled && (incoming_first_row != '0);
  assign left = left_labelled && (incoming_first_column != '0);
  assign neighbours_differ = above_label != left_label;
  assign lower_label = (above_label < left_label) ? above_label : left_label;
  assign higher_label = (above_label < left_label) ? left_label : above_label;

  // lowest free entry
  logic [BOXES-1:0] box_open;
  logic [4:0]       free_index;
  logic             table_full;

  always_comb begin
    free_index = '0;
    for (int box = BOXES - 1; box >= 0; box--) begin
      if (!box_open[box]) begin
        free_index = 5'(box);
      end
    end
  end

  assign table_full = &box_open;

  // nearest box, one entry a cycle, compared a cycle after its read
  // every box ends on or above the cell's row, so the row distance needs no sign test
  logic [7:0] before_box;
  logic [7:0] after_box;
  logic [6:0] column_distance;
  logic [5:0] row_distance;
  logic [7:0] distance;
  logic [7:0] best_distance;
  logic       search_compare;
  logic       closer;
  logic [4:0] search_index;

  assign before_box = {1'b0, read_first_column} - {1'b0, incoming_first_column};
  assign after_box = {1'b0, incoming_first_column} - {1'b0, read_last_column};
  assign column_distance = !before_box[7] ? before_box[6:0] : (!after_box[7] ? after_box[6:0] : '0);
  assign row_distance = incoming_first_row - read_last_row;
  assign distance = {1'b0, column_distance} + {2'b0, row_distance};
  assign search_compare = ((state == SEARCH) && (read_index != '0)) || (state == SEARCH_END);
  assign closer = search_compare && (distance < best_distance);
  assign search_index = read_index - 5'd1;

  // control
  logic [4:0] target;
  logic [4:0] merged;
  logic       merging;
  logic       read_open;
  logic       last_index;
  logic       record_free;
  logic       frame_overflow;
  logic       frame_error;
  logic [5:0] box_count;

  assign last_index = &read_index;
  assign record_free = !record_valid || record_ready;

  assign read_enable = (state == READ) || (state == MERGE) || (state == SEARCH) || (state == BOX_READ);

  // the open bit is read beside the entry, which keeps the 32-way select off the index's own path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_open <= 1'b0;
    end else if (read_enable) begin
      read_open <= box_open[read_index];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ACCEPT;
      read_index <= '0;
      target <= '0;
      merged <= '0;
      merging <= 1'b0;
      best_distance <= '0;
      box_open <= '0;
      frame_overflow <= 1'b0;
      frame_error <= 1'b0;
      box_count <= '0;
      event_box_overflow <= 1'b0;
    end else begin
      event_box_overflow <= 1'b0;

      case (state)
        ACCEPT: begin
          if (accept) begin
            frame_error <= frame_error || feature_error;
            state <= DECIDE;
          end
        end

        DECIDE: begin
          merging <= above && left && neighbours_differ;
          merged <= higher_label;
          if (!outlying) begin
            read_index <= '0;
            if (frame_end) begin
              state <= BOX_READ;
            end else begin
              state <= ACCEPT;
            end
          end else if (above && left && neighbours_differ) begin
            target <= lower_label;
            read_index <= higher_label;
            state <= READ;
          end else if (above || left) begin
            target <= above ? above_label : left_label;
            read_index <= above ? above_label : left_label;
            state <= READ;
          end else if (!table_full) begin
            target <= free_index;
            state <= WRITE;
          end else begin
            event_box_overflow <= 1'b1;
            frame_overflow <= 1'b1;
            best_distance <= '1;
            read_index <= '0;
            state <= SEARCH;
          end
        end

        READ: begin
          read_index <= target;
          if (merging) begin
            state <= MERGE;
          end else begin
            state <= JOIN;
          end
        end

        MERGE: begin
          box_open[merged] <= 1'b0;
          state <= JOIN;
        end

        JOIN: begin
          state <= WRITE;
        end

        SEARCH: begin
          if (closer) begin
            best_distance <= distance;
            target <= search_index;
          end
          read_index <= read_index + 5'd1;
          if (last_index) begin
            state <= SEARCH_END;
          end
        end

        SEARCH_END: begin
          if (closer) begin
            target <= search_index;
            read_index <= search_index;
          end else begin
            read_index <= target;
          end
          state <= READ;
        end

        WRITE: begin
          box_open[target] <= 1'b1;
          read_index <= '0;
          if (frame_end) begin
            state <= BOX_READ;
          end else begin
            state <= ACCEPT;
          end
        end

        BOX_READ: begin
          state <= BOX_FIRST;
        end

        BOX_FIRST: begin
          if (!read_open) begin
            read_index <= read_index + 5'd1;
            if (last_index) begin
              state <= SUMMARY;
            end else begin
              state <= BOX_READ;
            end
          end else if (record_free) begin
            state <= BOX_SECOND;
          end
        end

        BOX_SECOND: begin
          if (record_free) begin
            box_count <= box_count + 6'd1;
            read_index <= read_index + 5'd1;
            if (last_index) begin
              state <= SUMMARY;
            end else begin
              state <= BOX_READ;
            end
          end
        end

        SUMMARY: begin
          if (record_free) begin
            box_open <= '0;
            frame_overflow <= 1'b0;
            frame_error <= 1'b0;
            box_count <= '0;
            state <= ACCEPT;
          end
        end

        default: begin
          state <= ACCEPT;
        end
      endcase
    end
  end

  ofe_cluster_labels u_labels (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .shift          (((state == DECIDE) && !outlying) || (state == WRITE)),
    .cell_labelled  (state == WRITE),
    .cell_label     (target),
    .merge          (merging && (state == WRITE)),
    .merged_label   (merged),
    .above_labelled (above_labelled),
    .above_label    (above_label),
    .left_labelled  (left_labelled),
    .left_label     (left_label)
  );

  ofe_cluster_table #(
    .BOXES (BOXES)
  ) u_table (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .read_enable        (read_enable),
    .read_index         (read_index),
    .read_first_column  (read_first_column),
    .read_last_column   (read_last_column),
    .read_first_row     (read_first_row),
    .read_last_row      (read_last_row),
    .read_cells         (read_cells),
    .read_flow_x_sum    (read_flow_x_sum),
    .read_flow_y_sum    (read_flow_y_sum),
    .write_enable       (state == WRITE),
    .write_index        (target),
    .write_first_column (incoming_first_column),
    .write_last_column  (incoming_last_column),
    .write_first_row    (incoming_first_row),
    .write_last_row     (incoming_last_row),
    .write_cells        (incoming_cells),
    .write_flow_x_sum   (incoming_flow_x_sum),
    .write_flow_y_sum   (incoming_flow_y_sum)
  );

  // records
  logic [63:0] box_first_beat;
  logic [63:0] box_second_beat;
  logic [63:0] summary;
  logic        record_load;
  logic        record_sent;

  assign box_first_beat = {2'b10, read_index, read_first_column, read_last_column, read_first_row, read_last_row, read_cells, 18'd0};
  assign box_second_beat = {2'b11, 31'(signed'(read_flow_x_sum)), 31'(signed'(read_flow_y_sum))};
  assign summary = {2'b01, 30'd0, frames_tracked, 8'd0, frame_error, frame_overflow, box_count};
  assign record_load = accept || (record_free && (((state == BOX_FIRST) && read_open) || (state == BOX_SECOND) || (state == SUMMARY)));
  assign record_sent = record_valid && record_ready && record_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_data <= '0;
      record_last <= 1'b0;
    end else if (record_load) begin
      record_valid <= 1'b1;
      record_last <= state == SUMMARY;
      case (state)
        BOX_FIRST: record_data <= box_first_beat;
        BOX_SECOND: record_data <= box_second_beat;
        SUMMARY: record_data <= summary;
        default: record_data <= feature_data;
      endcase
    end else if (record_ready) begin
      record_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_tracked <= '0;
      event_frame_done <= 1'b0;
    end else begin
      event_frame_done <= record_sent;
      if (record_sent) begin
        frames_tracked <= frames_tracked + 16'd1;
      end
    end
  end

endmodule
