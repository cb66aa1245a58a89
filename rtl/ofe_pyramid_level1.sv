module ofe_pyramid_level1 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_start,

  input  logic        pixel_valid,
  input  logic [7:0]  pixel_value,
  input  logic        flush1,
  input  logic        flush2,

  output logic        line_write_enable,
  output logic [8:0]  line_write_address,
  output logic [31:0] line_write_data,
  output logic        line_read_enable,
  output logic [8:0]  line_read_address,
  input  logic [31:0] line_read_data,

  input  logic        writer_request,
  input  logic [8:0]  writer_address,
  output logic        writer_grant,

  output logic        column1_valid,
  output logic [9:0]  column1_x,
  output logic [8:0]  column1_y,
  output logic [7:0]  column1_top,
  output logic [7:0]  column1_middle,
  output logic [7:0]  column1_bottom,

  output logic        column2_valid,
  output logic [9:0]  column2_x,
  output logic [8:0]  column2_y,
  output logic [7:0]  column2_top,
  output logic [7:0]  column2_middle,
  output logic [7:0]  column2_bottom,

  output logic        row_done1,
  output logic        row_done2,
  output logic        busy
);

  // level-1 groups of four pixels
  logic             input1;
  logic             complete1;
  logic [8:0]       x1;
  logic [7:0]       r1;
  logic [2:0][7:0]  collect1;
  logic [31:0]      pixels1;
  logic [7:0]       last_pixel1;
  logic [7:0]       read_row1;
  logic [6:0]       read_word1;
  logic             read_level2;
  logic [9:1]       phase1;
  logic [7:0]       compute_row1;
  logic [6:0]       compute_word1;
  logic [3:0][31:0] hold1;
  logic             compute1;
  logic [1:0]       index1;
  logic [31:0]      word3;
  logic [7:0]       byte0;
  logic [7:0]       byte1;
  logic [7:0]       byte2;
  logic [7:0]       byte3;
  logic [7:0]       incoming1;
  logic             trigger1;
  logic [11:0]      vertical1;
  logic             level2_valid;
  logic [7:0]       level2_value;
  logic             filter_busy;

  // level-2 groups of four pixels
  logic             input2;
  logic             complete2;
  logic [7:0]       x2;
  logic [6:0]       r2;
  logic [2:0][7:0]  collect2;
  logic [31:0]      pixels2;
  logic             start2;
  logic [6:0]       read_row2;
  logic [5:0]       read_word2;
  logic [18:1]      phase2;
  logic [18:1]      late2;
  logic [6:0]       compute_row2;
  logic [5:0]       compute_word2;
  logic [1:0][31:0] hold2;
  logic             compute2;
  logic [1:0]       index2;
  logic [7:0]       above2;
  logic [7:0]       middle2;
  logic [7:0]       incoming2;
  logic             pending2;
  logic             write2;

  function automatic logic [8:0] address1(input logic [1:0] slot, input logic [6:0] word);
    return {1'b0, slot, 6'd0} + {3'd0, slot, 4'd0} + {2'd0, word};
  endfunction

  function automatic logic [8:0] address2(input logic slot, input logic [5:0] word);
    return 9'd320 + (slot ? 9'd40 : 9'd0) + {3'd0, word};
  endfunction

  function automatic logic [11:0] kernel(input logic [7:0] p0, input logic [7:0] p1, input logic [7:0] p2,
                                         input logic [7:0] p3, input logic [7:0] p4);
    return 12'(p0) + 12'(p4) + (12'(p1) << 2) + (12'(p3) << 2) + (12'(p2) << 2) + (12'(p2) << 1);
  endfunction

  // level-1 pixels, row 240 being the flush that repeats row 239
  assign input1 = pixel_valid || flush1;
  assign complete1 = input1 && (x1[1:0] == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x1 <= '0;
      r1 <= '0;
      collect1 <= '0;
      pixels1 <= '0;
    end else if (frame_start) begin
      x1 <= '0;
      r1 <= '0;
    end else if (input1) begin
      if (x1[1:0] != 2'd3) begin
        collect1[x1[1:0]] <= pixel_value;
      end else begin
        pixels1 <= {pixel_value, collect1[2], collect1[1], collect1[0]};
      end
      if (x1 == 9'd319) begin
        x1 <= '0;
        r1 <= r1 + 8'd1;
      end else begin
        x1 <= x1 + 9'd1;
      end
    end
  end

  // A level-1 group reads rows r-4 to r-1 in four cycles and computes from its sixth cycle on.
  // The group that ends a level-2 group also reads the two level-2 rows in its fifth and sixth cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase1 <= '0;
      read_row1 <= '0;
      read_word1 <= '0;
      read_level2 <= 1'b0;
      compute_row1 <= '0;
      compute_word1 <= '0;
      last_pixel1 <= '0;
    end else begin
      phase1 <= {phase1[8:1], complete1};
      if (complete1) begin
        read_row1 <= r1;
        read_word1 <= x1[8:2];
        read_level2 <= !r1[0] && (r1 >= 8'd2) && ((!x1[2] && (x1[8:2] >= 7'd2)) || (x1[8:2] == 7'd79));
      end
      if (phase1[5]) begin
        compute_row1 <= read_row1;
        compute_word1 <= read_word1;
      end
      if (phase1[8]) begin
        last_pixel1 <= pixels1[31:24];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold1 <= '0;
    end else begin
      if (phase1[3]) begin
        hold1[0] <= line_read_data;
      end
      if (phase1[4]) begin
        hold1[1] <= line_read_data;
      end
      if (phase1[5]) begin
        hold1[2] <= line_read_data;
      end
      if (phase1[6]) begin
        hold1[3] <= line_read_data;
      end
    end
  end

  assign compute1 = phase1[6] || phase1[7] || phase1[8] || phase1[9];
  assign index1 = {phase1[8] || phase1[9], phase1[7] || phase1[9]};
  assign word3 = phase1[6] ? line_read_data : hold1[3];
  assign byte0 = hold1[0][8 * index1 +: 8];
  assign byte1 = hold1[1][8 * index1 +: 8];
  assign byte2 = hold1[2][8 * index1 +: 8];
  assign byte3 = word3[8 * index1 +: 8];

  // the last pixel of a group may already be replaced by the next group's
  always_comb begin
    incoming1 = pixels1[8 * index1 +: 8];
    if (phase1[9]) begin
      incoming1 = last_pixel1;
    end
    if (compute_row1 == 8'd240) begin
      incoming1 = byte3;
    end
  end

  assign trigger1 = compute1 && !compute_row1[0] && (compute_row1 >= 8'd2);
  assign vertical1 = (compute_row1 == 8'd2) ? kernel(byte2, byte2, byte2, byte3, incoming1)
                                            : kernel(byte0, byte1, byte2, byte3, incoming1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column1_valid <= 1'b0;
      column1_x <= '0;
      column1_y <= '0;
      column1_top <= '0;
      column1_middle <= '0;
      column1_bottom <= '0;
    end else begin
      column1_valid <= compute1 && (compute_row1 != 8'd0);
      if (compute1) begin
        column1_x <= {1'b0, compute_word1, index1};
        column1_y <= {1'b0, compute_row1 - 8'd1};
        column1_top <= (compute_row1 >= 8'd2) ? byte2 : byte3;
        column1_middle <= byte3;
        column1_bottom <= incoming1;
      end
    end
  end

  ofe_pyramid_filter #(
    .WIDTH (320)
  ) u_filter (
    .clk         (clk),
    .rst_n       (rst_n),
    .sum_valid   (trigger1),
    .sum         (vertical1),
    .position    ({1'b0, compute_word1, index1}),
    .pixel_valid (level2_valid),
    .pixel_value (level2_value),
    .busy        (filter_busy)
  );

  // level-2 pixels, row 120 being the flush that repeats row 119
  assign input2 = level2_valid || flush2;
  assign complete2 = input2 && (x2[1:0] == 2'd3);
  assign start2 = (phase1[4] && read_level2) || (flush2 && complete2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x2 <= '0;
      r2 <= '0;
      collect2 <= '0;
      pixels2 <= '0;
    end else if (frame_start) begin
      x2 <= '0;
      r2 <= '0;
    end else if (input2) begin
      if (x2[1:0] != 2'd3) begin
        collect2[x2[1:0]] <= level2_value;
      end else begin
        pixels2 <= {level2_value, collect2[2], collect2[1], collect2[0]};
      end
      if (x2 == 8'd159) begin
        x2 <= '0;
        r2 <= r2 + 7'd1;
      end else begin
        x2 <= x2 + 8'd1;
      end
    end
  end

  // the last level-2 group of a row computes eight cycles late, so that
  // level-2 groups reach the tensor unit at least sixteen cycles apart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase2 <= '0;
      late2 <= '0;
      read_row2 <= '0;
      read_word2 <= '0;
      compute_row2 <= '0;
      compute_word2 <= '0;
    end else begin
      phase2 <= {phase2[17:1], start2};
      late2 <= {late2[17:1], start2 && !flush2 && (x2[7:2] == 6'd39)};
      if (start2) begin
        read_row2 <= r2;
        read_word2 <= x2[7:2];
      end
      if ((phase2[6] && !late2[6]) || (phase2[14] && late2[14])) begin
        compute_row2 <= read_row2;
        compute_word2 <= read_word2;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold2 <= '0;
    end else begin
      if (phase2[3]) begin
        hold2[0] <= line_read_data;
      end
      if (phase2[4]) begin
        hold2[1] <= line_read_data;
      end
    end
  end

  always_comb begin
    compute2 = 1'b0;
    index2 = 2'd0;
    for (int k = 0; k < 4; k++) begin
      if ((phase2[7 + k] && !late2[7 + k]) || (phase2[15 + k] && late2[15 + k])) begin
        compute2 = 1'b1;
        index2 = 2'(k);
      end
    end
  end

  assign above2 = hold2[0][8 * index2 +: 8];
  assign middle2 = hold2[1][8 * index2 +: 8];
  assign incoming2 = (compute_row2 == 7'd120) ? middle2 : pixels2[8 * index2 +: 8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column2_valid <= 1'b0;
      column2_x <= '0;
      column2_y <= '0;
      column2_top <= '0;
      column2_middle <= '0;
      column2_bottom <= '0;
    end else begin
      column2_valid <= compute2 && (compute_row2 != 7'd0);
      if (compute2) begin
        column2_x <= {2'd0, compute_word2, index2};
        column2_y <= {2'd0, compute_row2 - 7'd1};
        column2_top <= (compute_row2 >= 7'd2) ? above2 : middle2;
        column2_middle <= middle2;
        column2_bottom <= incoming2;
      end
    end
  end

  // level-1 reads first, then level-2 reads, then the writer
  assign writer_grant = writer_request && !complete1 && !phase1[1] && !phase1[2] && !phase1[3]
                        && !start2 && !phase2[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_read_enable <= 1'b0;
      line_read_address <= '0;
    end else begin
      line_read_enable <= 1'b1;
      if (complete1) begin
        line_read_address <= address1(r1[1:0], x1[8:2]);
      end else if (phase1[1]) begin
        line_read_address <= address1(read_row1[1:0] + 2'd1, read_word1);
      end else if (phase1[2]) begin
        line_read_address <= address1(read_row1[1:0] + 2'd2, read_word1);
      end else if (phase1[3]) begin
        line_read_address <= address1(read_row1[1:0] + 2'd3, read_word1);
      end else if (start2) begin
        line_read_address <= address2(r2[0], x2[7:2]);
      end else if (phase2[1]) begin
        line_read_address <= address2(!read_row2[0], read_word2);
      end else if (writer_grant) begin
        line_read_address <= writer_address;
      end else begin
        line_read_enable <= 1'b0;
      end
    end
  end

  // level-1 words are written as their group completes, level-2 words when the port is free
  assign write2 = pending2 && !(complete1 && (r1 <= 8'd239));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_write_enable <= 1'b0;
      line_write_address <= '0;
      line_write_data <= '0;
      pending2 <= 1'b0;
      row_done1 <= 1'b0;
      row_done2 <= 1'b0;
    end else begin
      line_write_enable <= 1'b0;
      row_done1 <= 1'b0;
      row_done2 <= 1'b0;
      if (complete1 && (r1 <= 8'd239)) begin
        line_write_enable <= 1'b1;
        line_write_address <= address1(r1[1:0], x1[8:2]);
        line_write_data <= {pixel_value, collect1[2], collect1[1], collect1[0]};
        row_done1 <= (x1 == 9'd319);
      end else if (write2) begin
        line_write_enable <= 1'b1;
        line_write_address <= address2(compute_row2[0], compute_word2);
        line_write_data <= pixels2;
        row_done2 <= (compute_word2 == 6'd39);
      end
      if (compute2 && (index2 == 2'd0) && (compute_row2 <= 7'd119)) begin
        pending2 <= 1'b1;
      end else if (write2) begin
        pending2 <= 1'b0;
      end
    end
  end

  assign busy = pixel_valid || flush1 || flush2 || (phase1 != '0) || (phase2 != '0) || pending2
                || filter_busy || column1_valid || column2_valid || line_write_enable;

endmodule
