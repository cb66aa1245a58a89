module ofe_engine_fetch
  import ofe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              tracking,
  input  logic              frame_done,
  input  logic [5:0]        rows_ready,
  input  logic [19:0]       current_base,
  input  logic [19:0]       previous_base,

  input  logic              prediction_valid,
  input  logic [15:0]       prediction_d0x,
  input  logic [15:0]       prediction_d0y,
  output logic              prediction_pop,

  output logic              feature_start,
  output logic [1:0]        feature_index,

  input  logic              job_done,
  input  logic              start_write,
  input  logic [1:0]        start_write_entry,
  input  logic [15:0]       start_write_dx,
  input  logic [15:0]       start_write_dy,

  input  logic              job_issue,
  input  logic [1:0]        issue_entry,
  output logic              job_filled,
  output logic [15:0]       job_start_dx,
  output logic [15:0]       job_start_dy,
  output logic [60:0]       job_descriptor,
  output logic              job_error,

  output logic              read_request_valid,
  input  logic              read_request_ready,
  output logic [31:0]       read_request_address,
  output logic [2:0]        read_request_beats,
  output logic [15:0]       read_request_tag,

  input  logic              beat_valid,
  input  logic              beat_last,
  input  logic [1:0]        beat_entry,
  input  logic              beat_error,
  input  logic              descriptor_valid,
  input  logic [60:0]       descriptor
);

  typedef enum logic [1:0] {
    PHASE_DESCRIPTOR,
    PHASE_TEMPLATE,
    PHASE_REGION
  } phase_t;

  typedef enum logic [1:0] {
    STEP_START,
    STEP_WORDS,
    STEP_ADDRESS,
    STEP_ISSUE
  } step_t;

  phase_t phase;
  step_t  step;

  // job being filled
  logic       fill_context;
  logic [1:0] fill_level;
  logic [5:0] fill_pair;
  logic [5:0] fill_row;
  logic [1:0] fill_entry;
  logic       fill_last;
  logic       fill_advance;
  logic       filled_all;

  ofe_engine_position u_position (
    .clk         (clk),
    .rst_n       (rst_n),
    .advance     (fill_advance),
    .job_context (fill_context),
    .job_level   (fill_level),
    .pair        (fill_pair),
    .row         (fill_row),
    .index       (fill_entry),
    .last        (fill_last)
  );

  // per-job entries, indexed by job number modulo four
  logic [15:0]      entry_dx [4];
  logic [15:0]      entry_dy [4];
  logic [60:0]      entry_descriptor [4];
  logic [3:0]       entry_error;
  logic [3:0][5:0]  entry_pending;

  // jobs filled ahead of the done and issued counts
  logic [1:0] ahead_done;
  logic [1:0] ahead_issue;

  // level geometry
  logic [9:0] centre_x;
  logic [8:0] centre_y;
  logic [6:0] last_word;
  logic [8:0] last_row;
  logic [9:0] pitch;
  logic [2:0] row_shift;

  assign centre_x = 10'({fill_pair, fill_context, 1'b1}) << (2'd2 - fill_level);
  assign centre_y = 9'({fill_row, 1'b1}) << (2'd2 - fill_level);
  assign last_word = 7'd79 >> fill_level;
  assign last_row = 9'd479 >> fill_level;
  assign pitch = 10'd640 >> fill_level;
  assign row_shift = (phase == PHASE_DESCRIPTOR) ? 3'd7 : 3'd7 - {1'b0, fill_level};

  logic [18:0] level_offset;

  always_comb begin
    case (fill_level)
      2'd0: level_offset = LEVEL0_OFFSET[18:0];
      2'd1: level_offset = LEVEL1_OFFSET[18:0];
      default: level_offset = LEVEL2_OFFSET[18:0];
    endcase
    if (phase == PHASE_DESCRIPTOR) begin
      level_offset = DESCRIPTOR_OFFSET[18:0] + DESCRIPTOR_LEVEL_PITCH[18:0] * 19'(fill_level);
    end
  end

  // start displacement of the region: the prediction on level 2, the coarser result below
  logic signed [15:0] start_dx;
  logic signed [15:0] start_dy;
  logic               start_ready;

  assign start_dx = (fill_level == 2'd2) ? signed'(prediction_d0x) >>> 2 : signed'(entry_dx[fill_entry]);
  assign start_dy = (fill_level == 2'd2) ? signed'(prediction_d0y) >>> 2 : signed'(entry_dy[fill_entry]);

  // a region waits for the job two back to finish, below level 2 the coarser level of
  // its feature; this keeps every fill at most two jobs ahead of the last one done, so
  // the job six back, the last to read this context and level, ends before its words
  // are written again
  assign start_ready = (ahead_done <= 2'd1) && ((fill_level != 2'd2) || prediction_valid);

  logic phase_start;

  always_comb begin
    case (phase)
      PHASE_DESCRIPTOR: phase_start = tracking && !filled_all && (fill_row < rows_ready);
      PHASE_TEMPLATE: phase_start = 1'b1;
      default: phase_start = start_ready;
    endcase
    phase_start = phase_start && (step == STEP_START);
  end

  assign prediction_pop = phase_start && (phase == PHASE_REGION) && (fill_level == 2'd2);
  assign feature_start = prediction_pop;
  assign feature_index = {fill_pair[0], fill_context};

  // first row and first pixel column of the block
  logic signed [11:0] first_row;
  logic signed [11:0] first_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_row <= '0;
      first_column <= '0;
    end else if (phase_start) begin
      if (phase == PHASE_TEMPLATE) begin
        first_row <= 12'(centre_y) - 12'sd4;
        first_column <= 12'(centre_x) - 12'sd4;
      end else begin
        first_row <= 12'(centre_y) + 12'(start_dy >>> 6) - 12'sd11;
        first_column <= 12'(centre_x) + 12'(start_dx >>> 6) - 12'sd11;
      end
    end
  end

  // words of the row inside the level, and where the others take their edge pixel
  logic signed [8:0] word_first;
  logic signed [8:0] word_end;
  logic              words_left;
  logic              words_right;
  logic [6:0]        word_low;
  logic [6:0]        word_high;
  logic [8:0]        row_clamped;

  assign word_first = 9'(first_column >>> 3);
  assign word_end = word_first + ((phase == PHASE_TEMPLATE) ? 9'sd2 : 9'sd3);
  assign words_left = (word_end < 0);
  assign words_right = (word_first > signed'({2'b00, last_word}));

  always_comb begin
    if (words_left) begin
      word_low = 7'd0;
      word_high = 7'd0;
    end else if (words_right) begin
      word_low = last_word;
      word_high = last_word;
    end else begin
      word_low = (word_first < 0) ? 7'd0 : word_first[6:0];
      word_high = (word_end > signed'({2'b00, last_word})) ? last_word : word_end[6:0];
    end
    if (first_row < 0) begin
      row_clamped = 9'd0;
    end else if (first_row > signed'({3'b000, last_row})) begin
      row_clamped = last_row;
    end else begin
      row_clamped = first_row[8:0];
    end
  end

  logic [11:0]       row_times5;
  logic [5:0]        beat_first;
  logic [2:0]        beats;
  logic signed [2:0] word_offset;
  logic [1:0]        limit_code;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_times5 <= '0;
      beat_first <= '0;
      beats <= '0;
      word_offset <= '0;
      limit_code <= '0;
    end else if (step == STEP_WORDS) begin
      if (phase == PHASE_DESCRIPTOR) begin
        row_times5 <= {4'd0, fill_row, 2'b00} + {6'd0, fill_row};
        beat_first <= fill_pair;
        beats <= 3'd1;
        word_offset <= {2'b00, fill_context};
      end else begin
        row_times5 <= {1'b0, row_clamped, 2'b00} + 12'(row_clamped);
        beat_first <= word_low[6:1];
        beats <= 3'(word_high[6:1] - word_low[6:1]) + 3'd1;
        if (words_left) begin
          word_offset <= -3'sd4;
        end else if (words_right) begin
          word_offset <= 3'sd2;
        end else begin
          word_offset <= 3'(word_first - signed'({2'b00, word_low[6:1], 1'b0}));
        end
      end
      limit_code <= (word_high == last_word) ? word_high[2:1] - word_low[2:1] : 2'd3;
    end
  end

  // row requests, addressed within the slot until the port
  logic [18:0]        request_offset;
  logic [4:0]         rows_left;
  logic signed [11:0] row;
  logic [6:0]         cache_address;
  logic               request_accepted;

  assign request_accepted = read_request_valid && read_request_ready;
  assign fill_advance = request_accepted && (rows_left == 5'd0) && (phase == PHASE_REGION);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_DESCRIPTOR;
      step <= STEP_START;
      read_request_valid <= 1'b0;
      request_offset <= '0;
      rows_left <= '0;
      row <= '0;
      cache_address <= '0;
    end else begin
      case (step)
        STEP_START: begin
          if (phase_start) begin
            step <= STEP_WORDS;
          end
        end
        STEP_WORDS: begin
          step <= STEP_ADDRESS;
        end
        STEP_ADDRESS: begin
          step <= STEP_ISSUE;
          read_request_valid <= 1'b1;
          request_offset <= level_offset + (19'(row_times5) << row_shift) + {9'd0, beat_first, 4'h0};
          row <= first_row;
          case (phase)
            PHASE_DESCRIPTOR: begin
              rows_left <= 5'd0;
              cache_address <= 7'd127;
            end
            PHASE_TEMPLATE: begin
              rows_left <= 5'd9;
              cache_address <= 7'd96 + 7'd10 * 7'(fill_level);
            end
            default: begin
              rows_left <= 5'd24;
              cache_address <= {fill_level, 5'd0};
            end
          endcase
        end
        default: begin
          if (request_accepted) begin
            if (rows_left == 5'd0) begin
              read_request_valid <= 1'b0;
              step <= STEP_START;
              case (phase)
                PHASE_DESCRIPTOR: phase <= PHASE_TEMPLATE;
                PHASE_TEMPLATE: phase <= PHASE_REGION;
                default: phase <= PHASE_DESCRIPTOR;
              endcase
            end else begin
              rows_left <= rows_left - 5'd1;
              row <= row + 12'sd1;
              cache_address <= cache_address + 7'd1;
              if ((row >= 0) && (row < signed'({3'b000, last_row}))) begin
                request_offset <= request_offset + 19'(pitch);
              end
            end
          end
        end
      endcase
    end
  end

  assign read_request_address = {(phase == PHASE_REGION) ? previous_base : current_base, 12'h000} + {13'd0, request_offset};
  assign read_request_beats = beats;
  assign read_request_tag = {2'b00, fill_entry, cache_address, word_offset, limit_code};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled_all <= 1'b0;
    end else if (frame_done) begin
      filled_all <= 1'b0;
    end else if (fill_advance && fill_last) begin
      filled_all <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_done <= 2'd0;
      ahead_issue <= 2'd0;
    end else begin
      ahead_done <= ahead_done + {1'b0, fill_advance} - {1'b0, job_done};
      ahead_issue <= ahead_issue + {1'b0, fill_advance} - {1'b0, job_issue};
    end
  end

  // requests outstanding and read errors of each entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_error <= '0;
      entry_pending <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        logic request_added;
        logic beat_taken;

        request_added = request_accepted && (fill_entry == e[1:0]);
        beat_taken = beat_valid && (beat_entry == e[1:0]);
        entry_pending[e] <= entry_pending[e] + {5'd0, request_added} - {5'd0, beat_taken && beat_last};

        if (phase_start && (phase == PHASE_DESCRIPTOR) && (fill_entry == e[1:0])) begin
          entry_error[e] <= 1'b0;
        end else if (beat_taken && beat_error) begin
          entry_error[e] <= 1'b1;
        end
      end
    end
  end

  // descriptors and start displacements load once a job, behind clock gates
  for (genvar e = 0; e < 4; e++) begin : gen_entry
    logic        descriptor_load;
    logic        start_load;
    logic        descriptor_clk;
    logic        start_clk;
    logic [60:0] descriptor_word;
    logic [15:0] start_x;
    logic [15:0] start_y;

    assign descriptor_load = descriptor_valid && (beat_entry == e);
    assign start_load = (prediction_pop && (fill_entry == e)) || (start_write && (start_write_entry == e));

    ofe_clock_gate u_descriptor_gate (
      .clk         (clk),
      .enable      (descriptor_load),
      .test_enable (scan_en),
      .gated_clk   (descriptor_clk)
    );

    ofe_clock_gate u_start_gate (
      .clk         (clk),
      .enable      (start_load),
      .test_enable (scan_en),
      .gated_clk   (start_clk)
    );

    always_ff @(posedge descriptor_clk or negedge rst_n) begin
      if (!rst_n) begin
        descriptor_word <= '0;
      end else begin
        descriptor_word <= descriptor;
      end
    end

    always_ff @(posedge start_clk or negedge rst_n) begin
      if (!rst_n) begin
        start_x <= '0;
        start_y <= '0;
      end else if (prediction_pop && (fill_entry == e)) begin
        start_x <= start_dx;
        start_y <= start_dy;
      end else begin
        start_x <= start_write_dx;
        start_y <= start_write_dy;
      end
    end

    assign entry_descriptor[e] = descriptor_word;
    assign entry_dx[e] = start_x;
    assign entry_dy[e] = start_y;
  end

  assign job_filled = (ahead_issue != 2'd0) && (entry_pending[issue_entry] == 6'd0);
  assign job_start_dx = entry_dx[issue_entry];
  assign job_start_dy = entry_dy[issue_entry];
  assign job_descriptor = entry_descriptor[issue_entry];
  assign job_error = entry_error[issue_entry];

endmodule
