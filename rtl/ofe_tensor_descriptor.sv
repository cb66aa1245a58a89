module ofe_tensor_descriptor (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 frame_start,
  input  logic [1:0]           frame_slot,
  input  logic [25:0]          cfg_eigen_threshold,

  input  logic [2:0]           done_valid,
  input  logic [2:0][8:0]      done_y,
  input  logic [2:0][6:0]      done_i,

  output logic [3:0]           fetch_request,
  output logic [8:0]           fetch_address,
  input  logic [3:0]           fetch_grant,
  input  logic [3:0]           fetch_data_valid,
  input  logic [3:0][31:0]     read_data,

  output logic [3:0]           store_request,
  output logic [8:0]           store_address,
  output logic [31:0]          store_data,
  input  logic [3:0]           store_grant,

  input  logic [1:0]           quarter_read_frame,
  input  logic [5:0]           quarter_read_row,

  output logic [2:0][1:0]      written_frame,
  output logic [2:0][5:0]      written_row,
  output logic [1:0][1:0]      context_slot
);

  // frame numbers, the engine and the writer lagging the columns by up to one frame
  logic [1:0]       column_frame;
  logic [1:0][25:0] context_threshold;
  logic [2:0]       progress_valid;
  logic [2:0][8:0]  progress_y;
  logic [2:0][6:0]  progress_i;

  // fetch of final window sums
  logic [2:0][1:0]  next_frame;
  logic [2:0][5:0]  next_row;
  logic [2:0][6:0]  next_column;
  logic [2:0]       ready;
  logic             fetch_start;
  logic [1:0]       fetch_level;
  logic             level1_behind;
  logic             fetching;
  logic             fetch_full;
  logic             fetch_arrival;
  logic [1:0]       fetch_bank;
  logic [1:0]       fetch_issued;
  logic             fetch_issued_all;
  logic [1:0]       fetch_received;
  logic [1:0]       fetch_last;
  logic             fetch_quarters;
  logic [1:0]       fetch_frame_number;
  logic [1:0]       fetch_tag_level;
  logic [5:0]       fetch_row;
  logic [6:0]       fetch_column;
  logic [31:0]      fetch_data;
  logic [21:0]      fetch_a;
  logic [22:0]      fetch_b;
  logic [21:0]      fetch_c;
  logic [10:0]      fetch_low;
  logic [22:0]      quarter_b;
  logic             fetch_clock;

  // twelve-cycle schedule
  logic [3:0]       phase;
  logic             advance;
  logic [22:0]      operand;
  logic [10:0]      operand_half;
  logic [67:0]      reduced;
  logic [33:0]      partial_sum;
  logic [33:0]      partial_carry;
  logic [46:0]      addend_sum;
  logic [46:0]      addend_carry;
  logic [93:0]      accumulated;
  logic [46:0]      product;

  // first stage
  logic             first_valid;
  logic [21:0]      first_a;
  logic [21:0]      first_b;
  logic [21:0]      first_c;
  logic [22:0]      first_s;
  logic             first_positive;
  logic             first_above;
  logic [4:0]       first_k;
  logic [1:0]       first_frame;
  logic [1:0]       first_level;
  logic [5:0]       first_row;
  logic [6:0]       first_column;
  logic [43:0]      first_det;
  logic [5:0]       first_l;
  logic [17:0]      first_normal;
  logic             first_descriptor;
  logic [5:0]       first_exponent;
  logic [25:0]      threshold;
  logic [25:0]      load_threshold;
  logic [22:0]      load_sum;
  logic [21:0]      load_b;
  logic [21:0]      larger;
  logic [21:0]      shifter_in;
  logic [21:0]      shifter_out;
  logic [5:0]       bits_l;
  logic [69:0]      normalized;
  logic [69:0]      larger_normalized;
  logic [6:0]       exponent_sum;
  logic             first_enable;
  logic             first_clock;

  // divider
  logic [17:0]      divisor;
  logic [19:0]      divisor3;
  logic [17:0]      remainder;
  logic [17:0]      quotient;
  logic [3:0]       remaining;
  logic [19:0]      shifted_remainder;
  logic [20:0]      try1;
  logic [20:0]      try2;
  logic [20:0]      try3;
  logic             divider_clock;

  // second stage
  logic             second_valid;
  logic [21:0]      second_a;
  logic [21:0]      second_b;
  logic [21:0]      second_c;
  logic             second_positive;
  logic [17:0]      second_r;
  logic             second_descriptor;
  logic [5:0]       second_exponent;
  logic [1:0]       second_frame;
  logic [1:0]       second_level;
  logic [5:0]       second_row;
  logic [6:0]       second_column;
  logic             second_clock;
  logic [40:0]      negated;

  // descriptor waiting for its memory port
  logic             output_pending;
  logic             output_full;
  logic [17:0]      output_xx;
  logic [17:0]      output_xy;
  logic [17:0]      output_yy;
  logic             output_descriptor;
  logic [5:0]       output_exponent;
  logic [1:0]       output_frame;
  logic [1:0]       output_level;
  logic [5:0]       output_row;
  logic [6:0]       output_column;
  logic             output_word;
  logic [63:0]      output_value;
  logic [1:0]       output_bank;
  logic             output_stored;

  // leading zeros by halving, each stage deciding one bit of the count
  function automatic logic [69:0] normalize(input logic [63:0] value);
    logic [63:0] rest;
    logic [5:0]  zeros;
    rest = value;
    zeros[5] = (rest[63:32] == '0);
    if (zeros[5]) begin
      rest = rest << 32;
    end
    zeros[4] = (rest[63:48] == '0);
    if (zeros[4]) begin
      rest = rest << 16;
    end
    zeros[3] = (rest[63:56] == '0);
    if (zeros[3]) begin
      rest = rest << 8;
    end
    zeros[2] = (rest[63:60] == '0);
    if (zeros[2]) begin
      rest = rest << 4;
    end
    zeros[1] = (rest[63:62] == '0);
    if (zeros[1]) begin
      rest = rest << 2;
    end
    zeros[0] = !rest[63];
    if (zeros[0]) begin
      rest = rest << 1;
    end
    return {zeros, rest};
  endfunction

  function automatic logic [67:0] add3(input logic [33:0] a, input logic [33:0] b, input logic [33:0] c);
    return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  function automatic logic [93:0] add3_wide(input logic [46:0] a, input logic [46:0] b, input logic [46:0] c);
    return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  // eleven partial products of x, reduced to a sum and a carry word by five levels of 3:2 adders
  function automatic logic [67:0] multiply(input logic [22:0] x, input logic [10:0] y);
    logic [10:0][33:0] row;
    logic [67:0]       level0;
    logic [67:0]       level1;
    logic [67:0]       level2;
    logic [67:0]       level3;
    logic [67:0]       level4;
    logic [67:0]       level5;
    logic [67:0]       level6;
    logic [67:0]       level7;
    for (int n = 0; n < 11; n++) begin
      row[n] = y[n] ? ({11'd0, x} << n) : 34'd0;
    end
    level0 = add3(row[0], row[1], row[2]);
    level1 = add3(row[3], row[4], row[5]);
    level2 = add3(row[6], row[7], row[8]);
    level3 = add3(level0[67:34], level0[33:0], level1[67:34]);
    level4 = add3(level1[33:0], level2[67:34], level2[33:0]);
    level5 = add3(level3[67:34], level3[33:0], level4[67:34]);
    level6 = add3(level4[33:0], row[9], row[10]);
    level7 = add3(level5[67:34], level5[33:0], level6[67:34]);
    return add3(level7[67:34], level7[33:0], level6[33:0]);
  endfunction

  function automatic logic [8:0] last_row(input logic [1:0] level, input logic [5:0] row);
    case (level)
      2'd0: return (row == 6'd59) ? 9'd479 : {row, 3'd0} + 9'd8;
      2'd1: return (row == 6'd59) ? 9'd239 : {1'b0, row, 2'd0} + 9'd6;
      default: return (row >= 6'd57) ? 9'd119 : {2'd0, row, 1'b0} + 9'd5;
    endcase
  endfunction

  // window row j of level L is in bank L, or bank 2 + j[1] on level 2, at slot j[0]
  function automatic logic [1:0] bank_of(input logic [1:0] level, input logic [5:0] row);
    return (level == 2'd2) ? {1'b1, row[1]} : level;
  endfunction

  function automatic logic [8:0] base_of(input logic [5:0] row, input logic [6:0] column);
    return (row[0] ? 9'd240 : 9'd0) + {1'b0, column, 1'b0} + {2'd0, column};
  endfunction

  // level 1 adds quarters j and j + 1 and keeps its descriptors in a row buffer at word 320
  function automatic logic [8:0] quarter_address(input logic [5:0] row, input logic [6:0] column,
                                                 input logic [1:0] word);
    return ((row[0] ^ word[1]) ? 9'd160 : 9'd0) + {1'b0, column, 1'b0} + {8'd0, word[0]};
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_frame <= '0;
      context_slot <= '0;
      context_threshold <= '0;
      progress_valid <= '0;
      progress_y <= '0;
      progress_i <= '0;
    end else begin
      if (frame_start) begin
        column_frame <= column_frame + 2'd1;
        context_slot[!column_frame[0]] <= frame_slot;
        context_threshold[!column_frame[0]] <= cfg_eigen_threshold;
        progress_valid <= '0;
      end else begin
        for (int level = 0; level < 3; level++) begin
          if (done_valid[level]) begin
            progress_valid[level] <= 1'b1;
            progress_y[level] <= done_y[level];
            progress_i[level] <= done_i[level];
          end
        end
      end
    end
  end

  // a final is ready once its window's last row has been added, or its frame is behind the columns
  always_comb begin
    for (int level = 0; level < 3; level++) begin
      logic [8:0] final_row;
      final_row = last_row(2'(level), next_row[level]);
      ready[level] = (next_frame[level] == column_frame - 2'd1)
                     || ((next_frame[level] == column_frame) && progress_valid[level]
                         && ((final_row < progress_y[level])
                             || ((final_row == progress_y[level]) && (next_column[level] <= progress_i[level]))));
    end
    // level-1 descriptors go to a one-row buffer, free once the previous row has been read out
    ready[1] = ready[1] && (quarter_read_frame == next_frame[1]) && (quarter_read_row == next_row[1]);
  end

  // Level 2 goes first because its window rows are reused two level-1 rows after their finals appear.
  // The framer holds the pixels until the writer has read out the row that a slot held, so a write port
  // held back stalls the input. Level 1 only has to have read its quarters by then, and level 0 has nine rows.
  // A level-1 row of the previous frame goes before both: the next frame's row 4 overwrites its quarters,
  // while level 2 has until row 10 for the previous frame's row 57, row 18 for row 58 and row 26 for row 59.
  assign level1_behind = ready[1] && (next_frame[1] == column_frame - 2'd1);
  assign fetch_start = !fetching && !fetch_full && (ready != 3'd0);
  assign fetch_level = level1_behind ? 2'd1 : (ready[2] ? 2'd2 : (ready[1] ? 2'd1 : 2'd0));
  assign fetch_arrival = fetching && fetch_data_valid[fetch_bank];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int level = 0; level < 3; level++) begin
        next_frame[level] <= 2'd1;
      end
      next_row <= '0;
      next_column <= '0;
      fetching <= 1'b0;
      fetch_bank <= '0;
      fetch_issued <= '0;
      fetch_issued_all <= 1'b0;
      fetch_received <= '0;
      fetch_last <= '0;
      fetch_quarters <= 1'b0;
      fetch_frame_number <= '0;
      fetch_tag_level <= '0;
      fetch_row <= '0;
      fetch_column <= '0;
    end else begin
      if (fetch_start) begin
        fetching <= 1'b1;
        fetch_bank <= bank_of(fetch_level, next_row[fetch_level]);
        fetch_issued <= '0;
        fetch_issued_all <= 1'b0;
        fetch_received <= '0;
        fetch_last <= (fetch_level == 2'd1) ? 2'd3 : 2'd2;
        fetch_quarters <= (fetch_level == 2'd1);
        fetch_frame_number <= next_frame[fetch_level];
        fetch_tag_level <= fetch_level;
        fetch_row <= next_row[fetch_level];
        fetch_column <= next_column[fetch_level];
        if (next_column[fetch_level] != 7'd79) begin
          next_column[fetch_level] <= next_column[fetch_level] + 7'd1;
        end else begin
          next_column[fetch_level] <= '0;
          if (next_row[fetch_level] != 6'd59) begin
            next_row[fetch_level] <= next_row[fetch_level] + 6'd1;
          end else begin
            next_row[fetch_level] <= '0;
            next_frame[fetch_level] <= next_frame[fetch_level] + 2'd1;
          end
        end
      end else begin
        if (|(fetch_request & fetch_grant)) begin
          fetch_issued <= fetch_issued + 2'd1;
          if (fetch_issued == fetch_last) begin
            fetch_issued_all <= 1'b1;
          end
        end
        if (fetch_arrival) begin
          fetch_received <= fetch_received + 2'd1;
          if (fetch_received == fetch_last) begin
            fetching <= 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    fetch_request = '0;
    fetch_request[fetch_bank] = fetching && !fetch_issued_all;
  end
  assign fetch_address = fetch_quarters ? quarter_address(fetch_row, fetch_column, fetch_issued)
                                        : base_of(fetch_row, fetch_column) + {7'd0, fetch_issued};

  // level-1 quarters {b[10:0], a} and {b[21:11], c} are added as they arrive
  assign fetch_data = read_data[fetch_bank];
  assign quarter_b = {fetch_data[31], fetch_data[31:21], fetch_low};

  ofe_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch_arrival),
    .test_enable (scan_en),
    .gated_clk   (fetch_clock)
  );

  always_ff @(posedge fetch_clock or negedge rst_n) begin
    if (!rst_n) begin
      fetch_a <= '0;
      fetch_b <= '0;
      fetch_c <= '0;
      fetch_low <= '0;
    end else if (fetch_arrival) begin
      if (fetch_quarters) begin
        case (fetch_received)
          2'd0: begin
            fetch_a <= {1'b0, fetch_data[20:0]};
            fetch_low <= fetch_data[31:21];
          end
          2'd1: begin
            fetch_c <= {1'b0, fetch_data[20:0]};
            fetch_b <= quarter_b;
          end
          2'd2: begin
            fetch_a <= fetch_a + {1'b0, fetch_data[20:0]};
            fetch_low <= fetch_data[31:21];
          end
          default: begin
            fetch_c <= fetch_c + {1'b0, fetch_data[20:0]};
            fetch_b <= fetch_b + quarter_b;
          end
        endcase
      end else begin
        case (fetch_received)
          2'd0: fetch_a <= fetch_data[21:0];
          2'd1: fetch_b <= fetch_data[22:0];
          default: fetch_c <= fetch_data[21:0];
        endcase
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_full <= 1'b0;
    end else if (fetch_arrival && (fetch_received == fetch_last)) begin
      fetch_full <= 1'b1;
    end else if (advance && (phase == 4'd11)) begin
      fetch_full <= 1'b0;
    end
  end

  // the output must have left before the next descriptor's first mantissa arrives
  assign advance = !((phase == 4'd9) && output_full);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (advance) begin
      phase <= (phase == 4'd11) ? 4'd0 : phase + 4'd1;
    end
  end

  // products a c, b^2 and t (a + c - t), then c R, b R and a R, each in two 11-bit halves
  assign threshold = context_threshold[first_frame[0]];

  // The operands are registered a cycle ahead so that the multiplier starts from flops. The operands of
  // phase 0 come from the fetch registers, which the first stage loads in that same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand <= '0;
      operand_half <= '0;
    end else if (advance) begin
      case (phase)
        4'd11: begin
          operand <= {1'b0, fetch_a};
          operand_half <= fetch_c[10:0];
        end
        4'd0: begin
          operand <= {1'b0, first_a};
          operand_half <= first_c[21:11];
        end
        4'd1: begin
          operand <= {1'b0, first_b};
          operand_half <= first_b[10:0];
        end
        4'd2: begin
          operand <= {1'b0, first_b};
          operand_half <= first_b[21:11];
        end
        4'd3: begin
          operand <= first_s;
          operand_half <= threshold[10:0];
        end
        4'd4: begin
          operand <= first_s;
          operand_half <= threshold[21:11];
        end
        4'd5: begin
          operand <= {1'b0, second_c};
          operand_half <= quotient[10:0];
        end
        4'd6: begin
          operand <= {1'b0, second_c};
          operand_half <= {4'd0, second_r[17:11]};
        end
        4'd7: begin
          operand <= {1'b0, second_b};
          operand_half <= second_r[10:0];
        end
        4'd8: begin
          operand <= {1'b0, second_b};
          operand_half <= {4'd0, second_r[17:11]};
        end
        4'd9: begin
          operand <= {1'b0, second_a};
          operand_half <= second_r[10:0];
        end
        default: begin
          operand <= {1'b0, second_a};
          operand_half <= {4'd0, second_r[17:11]};
        end
      endcase
    end
  end

  // the multiplier leaves its sum in carry-save form, and the accumulation adds it up with the previous half
  assign reduced = multiply(operand, operand_half);
  assign addend_sum = phase[0] ? {13'd0, partial_sum} : {2'd0, partial_sum, 11'd0};
  assign addend_carry = phase[0] ? {13'd0, partial_carry} : {2'd0, partial_carry, 11'd0};
  assign accumulated = add3_wide(phase[0] ? 47'd0 : product, addend_sum, addend_carry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_sum <= '0;
      partial_carry <= '0;
      product <= '0;
    end else if (advance) begin
      partial_sum <= reduced[67:34];
      partial_carry <= reduced[33:0];
      product <= accumulated[93:47] + accumulated[46:0];
    end
  end

  // With a + c > 2t the test (a - t)(c - t) > b^2 equals det > t (a + c - t), so no operand needs an adder
  // in front of the multiplier. K is taken from the larger diagonal sum, which |b| never exceeds.
  assign load_threshold = context_threshold[fetch_frame_number[0]];
  assign load_sum = {1'b0, fetch_a} + {1'b0, fetch_c};
  assign load_b = fetch_b[22] ? 22'(-fetch_b) : fetch_b[21:0];
  assign larger = (fetch_a > fetch_c) ? fetch_a : fetch_c;
  assign shifter_out = shifter_in << (5'd22 - first_k);
  assign normalized = normalize({first_det, 20'd0});
  assign bits_l = (first_det == '0) ? 6'd0 : 6'd44 - normalized[69:64];
  assign larger_normalized = normalize({larger, 42'd0});
  assign exponent_sum = 7'd16 + {1'b0, first_l} - {2'd0, first_k};

  always_comb begin
    case (phase)
      4'd4: shifter_in = first_b;
      4'd6: shifter_in = first_a;
      default: shifter_in = first_c;
    endcase
  end

  assign first_enable = advance && ((phase == 4'd3) || (phase == 4'd4) || (phase == 4'd5) || (phase == 4'd6)
                                    || (phase == 4'd7) || (phase == 4'd11));

  ofe_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_enable),
    .test_enable (scan_en),
    .gated_clk   (first_clock)
  );

  always_ff @(posedge first_clock or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_a <= '0;
      first_b <= '0;
      first_c <= '0;
      first_s <= '0;
      first_positive <= 1'b0;
      first_above <= 1'b0;
      first_k <= '0;
      first_frame <= '0;
      first_level <= '0;
      first_row <= '0;
      first_column <= '0;
      first_det <= '0;
      first_l <= '0;
      first_normal <= '0;
      first_descriptor <= 1'b0;
      first_exponent <= '0;
    end else if (first_enable) begin
      case (phase)
        4'd3: begin
          first_det <= product[43:0];
        end
        4'd4: begin
          first_b <= shifter_out;
        end
        4'd5: begin
          first_det <= first_det - product[43:0];
        end
        4'd6: begin
          first_a <= shifter_out;
          first_l <= bits_l;
          first_normal <= normalized[63:46];
        end
        4'd7: begin
          first_c <= shifter_out;
          first_descriptor <= first_above && ({2'd0, first_det} > product[45:0]) && (first_l != 6'd0) && !exponent_sum[6];
          first_exponent <= exponent_sum[5:0];
        end
        default: begin
          first_valid <= fetch_full;
          first_a <= fetch_a;
          first_b <= load_b;
          first_c <= fetch_c;
          first_s <= load_sum - load_threshold[22:0];
          first_positive <= !fetch_b[22] && (fetch_b != 23'd0);
          first_above <= {4'd0, load_sum} > {load_threshold, 1'b0};
          first_k <= (larger == '0) ? 5'd0 : 5'd22 - larger_normalized[68:64];
          first_frame <= fetch_frame_number;
          first_level <= fetch_tag_level;
          first_row <= fetch_row;
          first_column <= fetch_column;
        end
      endcase
    end
  end

  // R = floor((2^35 - 1) / Dn), two quotient bits a cycle from phase 8 to phase 4 of the next turn
  assign shifted_remainder = {remainder, 2'b11};
  assign try1 = {1'b0, shifted_remainder} - {3'd0, divisor};
  assign try2 = {1'b0, shifted_remainder} - {2'd0, divisor, 1'b0};
  assign try3 = {1'b0, shifted_remainder} - {1'b0, divisor3};

  ofe_clock_gate u_divider_gate (
    .clk         (clk),
    .enable      (advance && ((phase == 4'd7) || (remaining != 4'd0))),
    .test_enable (scan_en),
    .gated_clk   (divider_clock)
  );

  always_ff @(posedge divider_clock or negedge rst_n) begin
    if (!rst_n) begin
      divisor <= '0;
      divisor3 <= '0;
      remainder <= '0;
      quotient <= '0;
      remaining <= '0;
    end else if (advance) begin
      if (phase == 4'd7) begin
        divisor <= first_normal;
        divisor3 <= {2'd0, first_normal} + {1'b0, first_normal, 1'b0};
        remainder <= 18'h1FFFF;
        quotient <= '0;
        remaining <= 4'd9;
      end else if (remaining != 4'd0) begin
        remaining <= remaining - 4'd1;
        if (!try3[20]) begin
          remainder <= try3[17:0];
          quotient <= {quotient[15:0], 2'd3};
        end else if (!try2[20]) begin
          remainder <= try2[17:0];
          quotient <= {quotient[15:0], 2'd2};
        end else if (!try1[20]) begin
          remainder <= try1[17:0];
          quotient <= {quotient[15:0], 2'd1};
        end else begin
          remainder <= shifted_remainder[17:0];
          quotient <= {quotient[15:0], 2'd0};
        end
      end
    end
  end

  // the second stage holds the operands pre-shifted by 22 - K, so each mantissa is product >> 23
  ofe_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (advance && ((phase == 4'd11) || (phase == 4'd5))),
    .test_enable (scan_en),
    .gated_clk   (second_clock)
  );

  always_ff @(posedge second_clock or negedge rst_n) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
      second_a <= '0;
      second_b <= '0;
      second_c <= '0;
      second_positive <= 1'b0;
      second_r <= '0;
      second_descriptor <= 1'b0;
      second_exponent <= '0;
      second_frame <= '0;
      second_level <= '0;
      second_row <= '0;
      second_column <= '0;
    end else if (advance) begin
      if (phase == 4'd5) begin
        second_r <= quotient;
      end
      if (phase == 4'd11) begin
        second_valid <= first_valid;
        second_a <= first_a;
        second_b <= first_b;
        second_c <= first_c;
        second_positive <= first_positive;
        second_descriptor <= first_descriptor;
        second_exponent <= first_exponent;
        second_frame <= first_frame;
        second_level <= first_level;
        second_row <= first_row;
        second_column <= first_column;
      end
    end
  end

  assign negated = 41'd0 - {1'b0, product[39:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_pending <= 1'b0;
      output_full <= 1'b0;
      output_xx <= '0;
      output_xy <= '0;
      output_yy <= '0;
      output_descriptor <= 1'b0;
      output_exponent <= '0;
      output_frame <= '0;
      output_level <= '0;
      output_row <= '0;
      output_column <= '0;
      output_word <= 1'b0;
    end else begin
      if (advance && (phase == 4'd9)) begin
        output_xx <= product[40:23];
      end
      if (advance && (phase == 4'd11)) begin
        output_xy <= second_positive ? negated[40:23] : product[40:23];
        output_pending <= second_valid;
        output_descriptor <= second_descriptor;
        output_exponent <= second_exponent;
        output_frame <= second_frame;
        output_level <= second_level;
        output_row <= second_row;
        output_column <= second_column;
      end
      if (advance && (phase == 4'd1)) begin
        output_yy <= product[40:23];
        output_full <= output_pending;
        output_pending <= 1'b0;
        output_word <= 1'b0;
      end
      if (output_stored) begin
        if (output_word) begin
          output_full <= 1'b0;
        end
        output_word <= !output_word;
      end
    end
  end

  // levels 0 and 2 write the descriptor over two of its window's three words
  assign output_value = output_descriptor ? {3'd0, 1'b1, output_exponent, output_yy, output_xy, output_xx} : 64'd0;
  assign output_bank = bank_of(output_level, output_row);
  assign store_address = (output_level == 2'd1) ? (9'd320 + {1'b0, output_column, 1'b0} + {8'd0, output_word})
                                                : (base_of(output_row, output_column) + {8'd0, output_word});
  assign store_data = output_word ? output_value[63:32] : output_value[31:0];
  assign output_stored = output_full && store_grant[output_bank];

  always_comb begin
    store_request = '0;
    store_request[output_bank] = output_full;
  end

  // next descriptor to be written, per level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int level = 0; level < 3; level++) begin
        written_frame[level] <= 2'd1;
      end
      written_row <= '0;
    end else if (output_stored && output_word && (output_column == 7'd79)) begin
      if (output_row == 6'd59) begin
        written_row[output_level] <= '0;
        written_frame[output_level] <= output_frame + 2'd1;
      end else begin
        written_row[output_level] <= output_row + 6'd1;
        written_frame[output_level] <= output_frame;
      end
    end
  end

endmodule
