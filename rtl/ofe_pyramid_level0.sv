module ofe_pyramid_level0 (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             frame_start,

  input  logic             pixel_valid,
  input  logic [7:0]       pixel_value,
  input  logic [9:0]       pixel_x,
  input  logic [1:0]       pixel_slot,
  input  logic             pixel_repeat,

  output logic [1:0]       line_write_enable,
  output logic [8:0]       line_write_address,
  output logic [31:0]      line_write_data,
  output logic [1:0]       line_read_enable,
  output logic [1:0][8:0]  line_read_address,
  input  logic [1:0][31:0] line_read_data,

  input  logic             writer_request,
  input  logic [8:0]       writer_address,
  output logic             writer_grant,

  output logic             column_valid,
  output logic [9:0]       column_x,
  output logic [8:0]       column_y,
  output logic [7:0]       column_top,
  output logic [7:0]       column_middle,
  output logic [7:0]       column_bottom,

  output logic             level1_valid,
  output logic [7:0]       level1_value,
  output logic             row_done,
  output logic             busy
);

  logic             group_start;
  logic             parity;
  logic [1:0]       row_slot;
  logic             second_pending;
  logic [1:0]       second_slot;
  logic [7:0]       second_word;
  logic             second_parity;
  logic [3:1]       first_data;
  logic [3:1]       first_parity;
  logic [4:2]       second_data;
  logic [4:2]       second_data_parity;

  logic [4:1]       stage_valid;
  logic [4:1][7:0]  stage_value;
  logic [4:1]       stage_repeat;

  logic [3:0][31:0] hold;
  logic [31:0]      word0;
  logic [31:0]      word1;
  logic [31:0]      word2;
  logic [31:0]      word3;
  logic [9:0]       column;
  logic [8:0]       row;
  logic [1:0]       byte_index;
  logic [7:0]       byte0;
  logic [7:0]       byte1;
  logic [7:0]       byte2;
  logic [7:0]       byte3;
  logic [7:0]       incoming;
  logic [2:0][7:0]  collect;
  logic             compute;
  logic             trigger;
  logic [11:0]      vertical;
  logic             filter_busy;

  function automatic logic [8:0] history_address(input logic [1:0] slot, input logic [7:0] word);
    return {1'b0, slot, 6'd0} + {3'd0, slot, 4'd0} + {2'd0, word[7:1]};
  endfunction

  function automatic logic [11:0] kernel(input logic [7:0] p0, input logic [7:0] p1, input logic [7:0] p2,
                                         input logic [7:0] p3, input logic [7:0] p4);
    return 12'(p0) + 12'(p4) + (12'(p1) << 2) + (12'(p3) << 2) + (12'(p2) << 2) + (12'(p2) << 1);
  endfunction

  // history reads of a group, rows r-4 and r-3 first and rows r-2 and r-1 a cycle later
  assign group_start = pixel_valid && (pixel_x[1:0] == 2'd0);
  assign parity = pixel_slot[0] ^ pixel_x[2];
  assign row_slot = pixel_slot;
  assign writer_grant = writer_request && !group_start && !second_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_read_enable <= '0;
      line_read_address <= '0;
      second_pending <= 1'b0;
      second_slot <= '0;
      second_word <= '0;
      second_parity <= 1'b0;
    end else begin
      second_pending <= group_start;
      if (group_start) begin
        second_slot <= row_slot;
        second_word <= pixel_x[9:2];
        second_parity <= parity;
      end
      if (group_start) begin
        line_read_enable <= 2'b11;
        line_read_address[parity] <= history_address(row_slot, pixel_x[9:2]);
        line_read_address[!parity] <= history_address(row_slot + 2'd1, pixel_x[9:2]);
      end else if (second_pending) begin
        line_read_enable <= 2'b11;
        line_read_address[second_parity] <= history_address(second_slot + 2'd2, second_word);
        line_read_address[!second_parity] <= history_address(second_slot + 2'd3, second_word);
      end else if (writer_grant) begin
        line_read_enable <= 2'b11;
        line_read_address[0] <= writer_address;
        line_read_address[1] <= writer_address;
      end else begin
        line_read_enable <= 2'b00;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_data <= '0;
      first_parity <= '0;
      second_data <= '0;
      second_data_parity <= '0;
      stage_valid <= '0;
      stage_value <= '0;
      stage_repeat <= '0;
    end else begin
      first_data <= {first_data[2:1], group_start};
      first_parity <= {first_parity[2:1], parity};
      second_data <= {second_data[3:2], second_pending};
      second_data_parity <= {second_data_parity[3:2], second_parity};
      stage_valid <= {stage_valid[3:1], pixel_valid};
      stage_value <= {stage_value[3:1], pixel_value};
      stage_repeat <= {stage_repeat[3:1], pixel_repeat};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= '0;
    end else begin
      if (first_data[3]) begin
        hold[0] <= line_read_data[first_parity[3]];
        hold[1] <= line_read_data[!first_parity[3]];
      end
      if (second_data[4]) begin
        hold[2] <= line_read_data[second_data_parity[4]];
        hold[3] <= line_read_data[!second_data_parity[4]];
      end
    end
  end

  // the first pixel of a group takes rows r-2 and r-1 straight from the read data
  assign compute = stage_valid[4];
  assign byte_index = column[1:0];
  assign word0 = hold[0];
  assign word1 = hold[1];
  assign word2 = second_data[4] ? line_read_data[second_data_parity[4]] : hold[2];
  assign word3 = second_data[4] ? line_read_data[!second_data_parity[4]] : hold[3];
  assign byte0 = word0[8 * byte_index +: 8];
  assign byte1 = word1[8 * byte_index +: 8];
  assign byte2 = word2[8 * byte_index +: 8];
  assign byte3 = word3[8 * byte_index +: 8];
  assign incoming = stage_repeat[4] ? byte3 : stage_value[4];

  // vertical kernel, rows above row 0 replicated on row 2
  assign trigger = compute && !row[0] && (row >= 9'd2);
  assign vertical = (row == 9'd2) ? kernel(byte2, byte2, byte2, byte3, incoming)
                                  : kernel(byte0, byte1, byte2, byte3, incoming);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= '0;
      row <= '0;
    end else if (frame_start) begin
      column <= '0;
      row <= '0;
    end else if (compute) begin
      if (column == 10'd639) begin
        column <= '0;
        row <= row + 9'd1;
      end else begin
        column <= column + 10'd1;
      end
    end
  end

  // gradient column of row r-1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
      column_x <= '0;
      column_y <= '0;
      column_top <= '0;
      column_middle <= '0;
      column_bottom <= '0;
    end else begin
      column_valid <= compute && (row != 9'd0);
      if (compute) begin
        column_x <= column;
        column_y <= row - 9'd1;
        column_top <= (row >= 9'd2) ? byte2 : byte3;
        column_middle <= byte3;
        column_bottom <= incoming;
      end
    end
  end

  // row history write, one word of four pixels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collect <= '0;
      line_write_enable <= '0;
      line_write_address <= '0;
      line_write_data <= '0;
      row_done <= 1'b0;
    end else begin
      line_write_enable <= '0;
      row_done <= 1'b0;
      if (compute && (byte_index != 2'd3)) begin
        collect[byte_index] <= incoming;
      end
      if (compute && (byte_index == 2'd3) && (row <= 9'd479)) begin
        line_write_enable[row[0] ^ column[2]] <= 1'b1;
        line_write_address <= history_address(row[1:0], column[9:2]);
        line_write_data <= {incoming, collect[2], collect[1], collect[0]};
        row_done <= (column == 10'd639);
      end
    end
  end

  ofe_pyramid_filter #(
    .WIDTH (640)
  ) u_filter (
    .clk         (clk),
    .rst_n       (rst_n),
    .sum_valid   (trigger),
    .sum         (vertical),
    .position    (column),
    .pixel_valid (level1_valid),
    .pixel_value (level1_value),
    .busy        (filter_busy)
  );

  assign busy = pixel_valid || second_pending || (stage_valid != '0) || filter_busy || column_valid;

endmodule
