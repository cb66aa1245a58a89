module ofe_pyramid_framer (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             head_valid,
  input  logic [15:0]      head_data,
  input  logic             head_user,
  input  logic             head_last,
  output logic             head_pop,

  input  logic             cfg_valid,
  input  logic [3:0]       cfg_pixel_shift,
  input  logic             cfg_previous_valid,
  input  logic [2:0][19:0] cfg_slot_base,
  input  logic [2:0]       slot_in_use,

  input  logic [8:0]       rows_read0,
  input  logic [7:0]       rows_read1,
  input  logic [6:0]       rows_read2,
  input  logic [2:0][1:0]  descriptor_frame,
  input  logic [2:0][5:0]  descriptor_row,
  input  logic             writer_idle,
  input  logic             level0_busy,
  input  logic             level1_busy,

  output logic             pixel_valid,
  output logic [7:0]       pixel_value,
  output logic [9:0]       pixel_x,
  output logic [1:0]       pixel_slot,
  output logic             pixel_repeat,
  output logic             level1_flush,
  output logic             level2_flush,

  output logic             frame_start,
  output logic [1:0]       frame_slot,
  output logic [1:0]       frame_prev_slot,
  output logic             frame_track,
  output logic [2:0][19:0] slot_base,
  output logic             previous_complete,

  output logic             event_overrun,
  output logic             event_short_line,
  output logic             event_long_line,
  output logic             event_short_frame,
  output logic             event_long_frame,
  output logic             event_unframed,
  output logic [15:0]      frames_built
);

  typedef enum logic [3:0] {
    IDLE,
    LINE,
    PAD_LINE,
    DROP_LINE,
    PAD_ROWS,
    FLUSH0,
    WAIT0,
    FLUSH1,
    WAIT1,
    FLUSH2,
    DRAIN
  } state_t;

  localparam logic [1:0] DROP_UNFRAMED = 2'd0;
  localparam logic [1:0] DROP_LONG_FRAME = 2'd1;
  localparam logic [1:0] DROP_DISCARD = 2'd2;

  state_t      state;
  state_t      state_next;
  logic [9:0]  column;
  logic [9:0]  column_next;
  logic [8:0]  row;
  logic [8:0]  row_next;
  logic [7:0]  last_pixel;
  logic [7:0]  last_pixel_next;
  logic        ending;
  logic        ending_next;
  logic        drop_after_flush;
  logic        drop_after_flush_next;
  logic [1:0]  drop_mode;
  logic [1:0]  drop_mode_next;
  logic [1:0]  slot;
  logic [1:0]  next_slot;
  logic        previous_built;
  logic        first_done;
  logic [3:0]  shift;
  logic [3:0]  start_shift;
  logic [1:0]  pace;
  logic [6:0]  timer;
  logic        busy;
  logic        writer_done;
  logic        dropping;
  logic        dropped;

  logic        emit;
  logic [7:0]  emit_value;
  logic [9:0]  emit_x;
  logic [1:0]  emit_slot;
  logic        emit_repeat;
  logic        start;
  logic        discard;
  logic        flush1;
  logic        flush2;
  logic        short_line;
  logic        long_line;
  logic        short_frame;
  logic        long_frame;
  logic        unframed;
  logic [7:0]  reduced;

  logic [8:0]  need0;
  logic [7:0]  need1;
  logic [6:0]  need2;
  logic [1:0]  frame_number;
  logic signed [7:0] descriptor_need [3];
  logic [2:0]  descriptors_clear;
  logic        row_ok;

  function automatic logic [7:0] reduce(input logic [15:0] sample, input logic [3:0] amount);
    logic [16:0] rounded;
    logic [16:0] shifted;
    rounded = {1'b0, sample};
    if (amount != 4'd0) begin
      rounded = rounded + (17'd1 << (amount - 4'd1));
    end
    shifted = rounded >> amount;
    if (shifted > 17'd255) begin
      return 8'd255;
    end
    return shifted[7:0];
  endfunction

  assign next_slot = (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  assign start_shift = (cfg_pixel_shift > 4'd8) ? 4'd8 : cfg_pixel_shift;
  assign reduced = reduce(head_data, (state == IDLE) ? start_shift : shift);

  // a row starts once the writer has read the rows its history slots still hold
  assign need0 = (row >= 9'd3) ? row - 9'd3 : 9'd0;
  assign need1 = (row[8:1] >= 8'd4) ? row[8:1] - 8'd4 : 8'd0;
  assign need2 = (row >= 9'd10) ? 7'((row - 9'd10) >> 2) : 7'd0;

  // A row also waits until the descriptor writer has read out the window rows whose slots it starts to
  // overwrite, so that a write port held back stalls the pixels instead of losing descriptors. Row r
  // first writes level-0 window row (r - 2) / 8 over row (r - 18) / 8, and level-2 window row (r - 2) / 8
  // over row (r - 34) / 8. On level 1, row r completes descriptor row (r - 16) / 8, whose fetch waits for
  // the previous row to leave its one-row buffer, and rows 4 and 10 of a frame overwrite the quarters of
  // the previous frame's last row. A negative count is a row of the previous frame.
  assign descriptor_need[0] = 8'(($signed({1'b0, row}) - 10'sd10) >>> 3);
  assign descriptor_need[1] = (row < 9'd4) ? -8'sd2 : ((row < 9'd24) ? 8'sd0 : 8'((row - 9'd16) >> 3));
  assign descriptor_need[2] = 8'(($signed({1'b0, row}) - 10'sd26) >>> 3);

  always_comb begin
    for (int level = 0; level < 3; level++) begin
      if (descriptor_frame[level] == frame_number + 2'd1) begin
        descriptors_clear[level] = 1'b1;
      end else if (descriptor_frame[level] == frame_number) begin
        descriptors_clear[level] = ($signed({2'b0, descriptor_row[level]}) >= descriptor_need[level]);
      end else if (descriptor_frame[level] == frame_number - 2'd1) begin
        descriptors_clear[level] = ($signed({2'b0, descriptor_row[level]}) >= descriptor_need[level] + 8'sd60);
      end else begin
        descriptors_clear[level] = 1'b0;
      end
    end
  end

  assign row_ok = (rows_read0 >= need0) && (rows_read1 >= need1) && (rows_read2 >= need2) && (&descriptors_clear);

  always_comb begin
    state_next = state;
    column_next = column;
    row_next = row;
    last_pixel_next = last_pixel;
    ending_next = ending;
    drop_after_flush_next = drop_after_flush;
    drop_mode_next = drop_mode;
    head_pop = 1'b0;
    emit = 1'b0;
    emit_value = reduced;
    emit_x = column;
    emit_slot = row[1:0];
    emit_repeat = 1'b0;
    start = 1'b0;
    discard = 1'b0;
    flush1 = 1'b0;
    flush2 = 1'b0;
    dropping = 1'b0;
    short_line = 1'b0;
    long_line = 1'b0;
    short_frame = 1'b0;
    long_frame = 1'b0;
    unframed = 1'b0;

    case (state)
      IDLE: begin
        if (head_valid) begin
          if (!cfg_valid) begin
            head_pop = 1'b1;
          end else if (!head_user) begin
            head_pop = 1'b1;
            unframed = (drop_mode == DROP_UNFRAMED);
            long_frame = (drop_mode == DROP_LONG_FRAME);
          end else if (writer_done && !busy) begin
            head_pop = 1'b1;
            if (slot_in_use[next_slot]) begin
              discard = 1'b1;
              drop_mode_next = DROP_DISCARD;
            end else begin
              start = 1'b1;
              emit = 1'b1;
              emit_x = 10'd0;
              emit_slot = 2'd0;
              last_pixel_next = reduced;
              column_next = 10'd1;
              row_next = 9'd0;
              ending_next = 1'b0;
              if (head_last) begin
                short_line = 1'b1;
                state_next = PAD_LINE;
              end else begin
                state_next = LINE;
              end
            end
          end
        end
      end

      LINE: begin
        if (head_valid) begin
          if (head_user) begin
            short_frame = 1'b1;
            if (column != 10'd0) begin
              short_line = 1'b1;
              ending_next = 1'b1;
              state_next = PAD_LINE;
            end else begin
              state_next = PAD_ROWS;
            end
          end else if ((column != 10'd0) || row_ok) begin
            head_pop = 1'b1;
            emit = 1'b1;
            last_pixel_next = reduced;
            if (column == 10'd639) begin
              column_next = 10'd0;
              if (row == 9'd479) begin
                row_next = 9'd480;
                drop_after_flush_next = !head_last;
                state_next = FLUSH0;
              end else begin
                row_next = row + 9'd1;
                state_next = head_last ? LINE : DROP_LINE;
              end
            end else begin
              column_next = column + 10'd1;
              if (head_last) begin
                short_line = 1'b1;
                state_next = PAD_LINE;
              end
            end
          end
        end
      end

      PAD_LINE: begin
        emit = 1'b1;
        emit_value = last_pixel;
        if (column == 10'd639) begin
          column_next = 10'd0;
          if (row == 9'd479) begin
            row_next = 9'd480;
            drop_after_flush_next = 1'b0;
            state_next = FLUSH0;
          end else begin
            row_next = row + 9'd1;
            state_next = ending ? PAD_ROWS : LINE;
          end
        end else begin
          column_next = column + 10'd1;
        end
      end

      DROP_LINE: begin
        if (head_valid) begin
          if (head_user) begin
            if (row == 9'd480) begin
              drop_mode_next = DROP_LONG_FRAME;
              state_next = IDLE;
            end else begin
              short_frame = 1'b1;
              state_next = PAD_ROWS;
            end
          end else begin
            head_pop = 1'b1;
            dropping = 1'b1;
            long_line = !dropped;
            if (head_last) begin
              if (row == 9'd480) begin
                drop_mode_next = DROP_LONG_FRAME;
                state_next = IDLE;
              end else begin
                state_next = LINE;
              end
            end
          end
        end
      end

      PAD_ROWS: begin
        if ((column != 10'd0) || row_ok) begin
          emit = 1'b1;
          emit_repeat = 1'b1;
          if (column == 10'd639) begin
            column_next = 10'd0;
            row_next = row + 9'd1;
            if (row == 9'd479) begin
              drop_after_flush_next = 1'b0;
              state_next = FLUSH0;
            end
          end else begin
            column_next = column + 10'd1;
          end
        end
      end

      // level-0 flush, a virtual row 480 that repeats row 479 and is not stored
      FLUSH0: begin
        if ((column != 10'd0) || row_ok) begin
          emit = 1'b1;
          emit_repeat = 1'b1;
          if (column == 10'd639) begin
            column_next = 10'd0;
            state_next = WAIT0;
          end else begin
            column_next = column + 10'd1;
          end
        end
      end

      // the level-1 flush makes level-2 row 119, which overwrites row 117
      WAIT0: begin
        if (!busy && (timer >= 7'd2) && (rows_read2 >= 7'd118)) begin
          state_next = FLUSH1;
        end
      end

      // one virtual level-1 pixel every second cycle, the rate of a real row
      FLUSH1: begin
        if (pace[0] == 1'b0) begin
          flush1 = 1'b1;
          if (column == 10'd319) begin
            column_next = 10'd0;
            state_next = WAIT1;
          end else begin
            column_next = column + 10'd1;
          end
        end
      end

      WAIT1: begin
        if (!busy && (timer >= 7'd2)) begin
          state_next = FLUSH2;
        end
      end

      // one virtual level-2 pixel every fourth cycle
      FLUSH2: begin
        if (pace == 2'd0) begin
          flush2 = 1'b1;
          if (column == 10'd159) begin
            column_next = 10'd0;
            state_next = DRAIN;
          end else begin
            column_next = column + 10'd1;
          end
        end
      end

      // the tensor unit finishes its last windows within the timer
      DRAIN: begin
        if (!busy && writer_done && (timer == 7'd127)) begin
          drop_mode_next = DROP_LONG_FRAME;
          state_next = drop_after_flush ? DROP_LINE : IDLE;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      column <= '0;
      row <= '0;
      last_pixel <= '0;
      ending <= 1'b0;
      drop_after_flush <= 1'b0;
      drop_mode <= DROP_UNFRAMED;
      pace <= '0;
      timer <= '0;
      busy <= 1'b0;
      writer_done <= 1'b0;
      dropped <= 1'b0;
    end else begin
      // a long line is reported once, at its first dropped beat
      if (state_next != state) begin
        dropped <= 1'b0;
      end else if (dropping) begin
        dropped <= 1'b1;
      end
      // the busy flags are a cycle old, so each wait lasts at least two cycles
      busy <= level0_busy || level1_busy;
      writer_done <= writer_idle;
      state <= state_next;
      column <= column_next;
      row <= row_next;
      last_pixel <= last_pixel_next;
      ending <= ending_next;
      drop_after_flush <= drop_after_flush_next;
      drop_mode <= drop_mode_next;
      if ((state == FLUSH1) || (state == FLUSH2)) begin
        pace <= pace + 2'd1;
      end else begin
        pace <= '0;
      end
      if ((state != WAIT0) && (state != WAIT1) && (state != DRAIN)) begin
        timer <= '0;
      end else if (timer != 7'd127) begin
        timer <= timer + 7'd1;
      end
    end
  end

  // pixels toward level 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      pixel_value <= '0;
      pixel_x <= '0;
      pixel_slot <= '0;
      pixel_repeat <= 1'b0;
      level1_flush <= 1'b0;
      level2_flush <= 1'b0;
    end else begin
      pixel_valid <= emit;
      pixel_value <= emit_value;
      pixel_x <= emit_x;
      pixel_slot <= emit_slot;
      pixel_repeat <= emit_repeat;
      level1_flush <= flush1;
      level2_flush <= flush2;
    end
  end

  // frame start and slot choice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      frame_number <= '0;
      frame_slot <= '0;
      frame_prev_slot <= '0;
      frame_track <= 1'b0;
      slot_base <= '0;
      previous_complete <= 1'b0;
      slot <= 2'd2;
      previous_built <= 1'b0;
      first_done <= 1'b0;
      shift <= '0;
      frames_built <= '0;
    end else begin
      frame_start <= start;
      if (start) begin
        frame_number <= frame_number + 2'd1;
      end
      previous_complete <= start && !first_done && cfg_previous_valid;
      if (discard) begin
        previous_built <= 1'b0;
      end
      if (start) begin
        frame_slot <= next_slot;
        frame_prev_slot <= slot;
        frame_track <= first_done ? previous_built : cfg_previous_valid;
        slot_base[next_slot] <= cfg_slot_base[next_slot];
        if (!first_done && cfg_previous_valid) begin
          slot_base[2] <= cfg_slot_base[2];
        end
        slot <= next_slot;
        previous_built <= 1'b1;
        first_done <= 1'b1;
        shift <= start_shift;
        frames_built <= frames_built + 16'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_overrun <= 1'b0;
      event_short_line <= 1'b0;
      event_long_line <= 1'b0;
      event_short_frame <= 1'b0;
      event_long_frame <= 1'b0;
      event_unframed <= 1'b0;
    end else begin
      event_overrun <= discard;
      event_short_line <= short_line;
      event_long_line <= long_line;
      event_short_frame <= short_frame;
      event_long_frame <= long_frame;
      event_unframed <= unframed;
    end
  end

endmodule
