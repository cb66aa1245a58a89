module ofe_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,

  output logic        line_enable,
  output logic        tile_enable,
  output logic        write,
  output logic        read,
  output logic [8:0]  address,
  output logic        write_ones,
  output logic        check,
  output logic        expect_ones,
  output logic        clear,
  input  logic [14:0] fail,

  output logic [14:0] done,
  output logic [14:0] pass,
  output logic        event_done
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_CLEAR,
    PHASE_MARCH,
    PHASE_DRAIN,
    PHASE_FINISH
  } phase_t;

  phase_t      phase;
  logic        start_previous;
  logic        start_rise;
  logic        bist_clk;

  logic        group;
  logic [2:0]  element;
  logic        second;
  logic [1:0]  drain_count;
  logic        read_delayed;
  logic        expect_delayed;

  logic        has_read;
  logic        has_write;
  logic        down;
  logic        next_down;
  logic [8:0]  top;
  logic        at_end;

  // start edge, on the free clock
  assign start_rise = start && !start_previous;

  // reset high so that a start level held through rst_n makes no edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_previous <= 1'b1;
    end else begin
      start_previous <= start;
    end
  end

  ofe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      ((phase != PHASE_IDLE) || start_rise),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  // march c- elements 0 to 5 are up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0 and up r0
  assign has_read = element != 3'd0;
  assign has_write = element != 3'd5;
  assign down = (element == 3'd3) || (element == 3'd4);
  assign next_down = (element == 3'd2) || (element == 3'd3);
  assign top = group ? 9'd255 : 9'd511;
  assign at_end = down ? (address == 9'd0) : (address == top);
  assign write_ones = element[0];

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      group <= 1'b0;
      element <= '0;
      second <= 1'b0;
      address <= '0;
      read <= 1'b0;
      write <= 1'b0;
      drain_count <= '0;
      clear <= 1'b0;
      line_enable <= 1'b0;
      tile_enable <= 1'b0;
      done <= '0;
      pass <= '0;
      event_done <= 1'b0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (start_rise) begin
            phase <= PHASE_CLEAR;
            group <= 1'b0;
            clear <= 1'b1;
            line_enable <= 1'b1;
            done <= '0;
            pass <= '0;
          end
        end

        PHASE_CLEAR: begin
          phase <= PHASE_MARCH;
          clear <= 1'b0;
          element <= 3'd0;
          second <= 1'b0;
          address <= 9'd0;
          write <= 1'b1;
        end

        PHASE_MARCH: begin
          if (has_read && has_write && !second) begin
            second <= 1'b1;
            read <= 1'b0;
            write <= 1'b1;
          end else if (!at_end) begin
            second <= 1'b0;
            address <= down ? address - 9'd1 : address + 9'd1;
            read <= has_read;
            write <= !has_read;
          end else if (element == 3'd5) begin
            phase <= PHASE_DRAIN;
            second <= 1'b0;
            read <= 1'b0;
            write <= 1'b0;
            drain_count <= 2'd0;
          end else begin
            second <= 1'b0;
            element <= element + 3'd1;
            address <= next_down ? top : 9'd0;
            read <= 1'b1;
            write <= 1'b0;
          end
        end

        // the last check lands two cycles after the last read, and its fail one later
        PHASE_DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd2) begin
            // every wrapper compares on every check, so the fails are cleared again before the tile group
            if (!group) begin
              phase <= PHASE_CLEAR;
              group <= 1'b1;
              clear <= 1'b1;
              line_enable <= 1'b0;
              tile_enable <= 1'b1;
              done[6:0] <= '1;
              pass[6:0] <= ~fail[6:0];
            end else begin
              phase <= PHASE_FINISH;
              tile_enable <= 1'b0;
              done[14:7] <= '1;
              pass[14:7] <= ~fail[14:7];
              event_done <= 1'b1;
            end
          end
        end

        PHASE_FINISH: begin
          phase <= PHASE_IDLE;
          event_done <= 1'b0;
        end

        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // compare two cycles after each read
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delayed <= 1'b0;
      expect_delayed <= 1'b0;
      check <= 1'b0;
      expect_ones <= 1'b0;
    end else begin
      read_delayed <= read;
      expect_delayed <= !element[0];
      check <= read_delayed;
      expect_ones <= expect_delayed;
    end
  end

endmodule
