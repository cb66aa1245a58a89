module ofe_pyramid_writer
  import ofe_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             frame_start,
  input  logic [1:0]       frame_slot,
  input  logic [2:0][19:0] slot_base,
  input  logic             previous_complete,

  input  logic             row_done0,
  input  logic             row_done1,
  input  logic             row_done2,

  output logic             line0_request,
  output logic [8:0]       line0_address,
  input  logic             line0_grant,
  input  logic [1:0][31:0] line0_read_data,
  output logic             line1_request,
  output logic [8:0]       line1_address,
  input  logic             line1_grant,
  input  logic [31:0]      line1_read_data,

  output logic             write_request_valid,
  input  logic             write_request_ready,
  output logic [31:0]      write_request_address,
  output logic [5:0]       write_request_beats,
  output logic [7:0]       write_request_tag,
  output logic             write_data_valid,
  input  logic             write_data_ready,
  output logic [127:0]     write_data,
  input  logic             write_done_valid,
  input  logic [7:0]       write_done_tag,
  input  logic             write_done_error,

  output logic [8:0]       rows_read0,
  output logic [7:0]       rows_read1,
  output logic [6:0]       rows_read2,
  output logic             idle,

  output logic [2:0][8:0]  committed_level0,
  output logic [2:0][7:0]  committed_level1,
  output logic [2:0][6:0]  committed_level2,
  output logic [2:0]       slot_complete,
  output logic [2:0]       slot_error
);

  logic [8:0]  produced0;
  logic [7:0]  produced1;
  logic [6:0]  produced2;
  logic [1:0]  slot;
  logic        pending0;
  logic        pending1;
  logic        pending2;
  logic        select;
  logic [1:0]  select_level;
  logic [31:0] select_offset;

  logic        active;
  logic [1:0]  level;
  logic [1:0]  row_slot;
  logic [5:0]  beat;
  logic [5:0]  last_beat;
  logic [2:0]  issued;
  logic [2:0]  received;
  logic [2:0]  reads;
  logic        request_pending;
  logic        beat_full;
  logic        grant;
  logic        last_read;
  logic        beat_sent;
  logic [3:1]  return_valid;
  logic [3:1]  return_line0;
  logic [3:1][1:0] return_index;
  logic        beat_clock;

  assign pending0 = (produced0 != rows_read0);
  assign pending1 = (produced1 != rows_read1);
  assign pending2 = (produced2 != rows_read2);
  assign select = !active && (pending0 || pending1 || pending2);
  assign idle = !active && !pending0 && !pending1 && !pending2;

  // smaller histories first
  always_comb begin
    if (pending2) begin
      select_level = 2'd2;
      select_offset = LEVEL2_OFFSET + ({25'd0, rows_read2} << 7) + ({25'd0, rows_read2} << 5);
    end else if (pending1) begin
      select_level = 2'd1;
      select_offset = LEVEL1_OFFSET + ({24'd0, rows_read1} << 8) + ({24'd0, rows_read1} << 6);
    end else begin
      select_level = 2'd0;
      select_offset = LEVEL0_OFFSET + ({23'd0, rows_read0} << 9) + ({23'd0, rows_read0} << 7);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      produced0 <= '0;
      produced1 <= '0;
      produced2 <= '0;
      slot <= '0;
    end else if (frame_start) begin
      produced0 <= '0;
      produced1 <= '0;
      produced2 <= '0;
      slot <= frame_slot;
    end else begin
      if (row_done0) begin
        produced0 <= produced0 + 9'd1;
      end
      if (row_done1) begin
        produced1 <= produced1 + 8'd1;
      end
      if (row_done2) begin
        produced2 <= produced2 + 7'd1;
      end
    end
  end

  // one request per row, its beats read from the history
  assign reads = (level == 2'd0) ? 3'd2 : 3'd4;
  assign line0_request = active && (level == 2'd0) && (issued != reads) && !beat_full;
  assign line1_request = active && (level != 2'd0) && (issued != reads) && !beat_full;
  assign line0_address = {1'b0, row_slot, 6'd0} + {3'd0, row_slot, 4'd0} + {2'd0, beat, issued[0]};
  assign line1_address = (level == 2'd1) ? ({1'b0, row_slot, 6'd0} + {3'd0, row_slot, 4'd0} + {1'd0, beat, issued[1:0]})
                                         : (9'd320 + (row_slot[0] ? 9'd40 : 9'd0) + {1'd0, beat, issued[1:0]});
  assign grant = (line0_request && line0_grant) || (line1_request && line1_grant);
  assign last_read = grant && (issued == reads - 3'd1) && (beat == last_beat);
  assign write_data_valid = beat_full && !request_pending;
  assign beat_sent = write_data_valid && write_data_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      level <= '0;
      row_slot <= '0;
      beat <= '0;
      last_beat <= '0;
      issued <= '0;
      received <= '0;
      request_pending <= 1'b0;
      beat_full <= 1'b0;
      write_request_valid <= 1'b0;
      write_request_address <= '0;
      write_request_beats <= '0;
      write_request_tag <= '0;
      rows_read0 <= '0;
      rows_read1 <= '0;
      rows_read2 <= '0;
    end else begin
      if (select) begin
        active <= 1'b1;
        level <= select_level;
        row_slot <= (select_level == 2'd2) ? {1'b0, rows_read2[0]} : (select_level == 2'd1) ? rows_read1[1:0] : rows_read0[1:0];
        beat <= '0;
        last_beat <= 6'd39 >> select_level;
        issued <= '0;
        received <= '0;
        request_pending <= 1'b1;
        beat_full <= 1'b0;
        write_request_valid <= 1'b1;
        write_request_address <= {slot_base[slot], 12'd0} + select_offset;
        write_request_beats <= 6'd40 >> select_level;
        write_request_tag <= {4'd0, select_level, slot};
      end else begin
        if (write_request_valid && write_request_ready) begin
          write_request_valid <= 1'b0;
          request_pending <= 1'b0;
        end
        if (grant) begin
          issued <= issued + 3'd1;
        end
        if (return_valid[3]) begin
          received <= received + 3'd1;
          if (received == reads - 3'd1) begin
            beat_full <= 1'b1;
          end
        end
        if (beat_sent) begin
          beat_full <= 1'b0;
          issued <= '0;
          received <= '0;
          beat <= beat + 6'd1;
          if (beat == last_beat) begin
            active <= 1'b0;
          end
        end
      end
      if (frame_start) begin
        rows_read0 <= '0;
        rows_read1 <= '0;
        rows_read2 <= '0;
      end else if (last_read) begin
        case (level)
          2'd0: rows_read0 <= rows_read0 + 9'd1;
          2'd1: rows_read1 <= rows_read1 + 8'd1;
          default: rows_read2 <= rows_read2 + 7'd1;
        endcase
      end
    end
  end

  // read data lands three cycles after the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= '0;
      return_line0 <= '0;
      return_index <= '0;
    end else begin
      return_valid <= {return_valid[2:1], grant};
      return_line0 <= {return_line0[2:1], level == 2'd0};
      return_index <= {return_index[2:1], issued[1:0]};
    end
  end

  ofe_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (return_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  // words are selected by constant indices because Yosys writes a variable part-select
  // assignment as a select at a negative offset, which Verilator evaluates wrongly
  always_ff @(posedge beat_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else if (return_valid[3] && return_line0[3]) begin
      for (int half = 0; half < 2; half++) begin
        if (return_index[3][0] == 1'(half)) begin
          write_data[64 * half +: 32] <= line0_read_data[row_slot[0]];
          write_data[64 * half + 32 +: 32] <= line0_read_data[!row_slot[0]];
        end
      end
    end else if (return_valid[3]) begin
      for (int word = 0; word < 4; word++) begin
        if (return_index[3] == 2'(word)) begin
          write_data[32 * word +: 32] <= line1_read_data;
        end
      end
    end
  end

  // rows committed per slot and level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed_level0 <= '0;
      committed_level1 <= '0;
      committed_level2 <= '0;
      slot_complete <= '0;
      slot_error <= '0;
    end else begin
      for (int s = 0; s < 3; s++) begin
        if (frame_start && (frame_slot == 2'(s))) begin
          committed_level0[s] <= '0;
          committed_level1[s] <= '0;
          committed_level2[s] <= '0;
          slot_complete[s] <= 1'b0;
          slot_error[s] <= 1'b0;
        end else begin
          if (write_done_valid && (write_done_tag[1:0] == 2'(s))) begin
            case (write_done_tag[3:2])
              2'd0: committed_level0[s] <= committed_level0[s] + 9'd1;
              2'd1: committed_level1[s] <= committed_level1[s] + 8'd1;
              default: committed_level2[s] <= committed_level2[s] + 7'd1;
            endcase
            if (write_done_error) begin
              slot_error[s] <= 1'b1;
            end
          end
          if ((committed_level0[s] == 9'd480) && (committed_level1[s] == 8'd240) && (committed_level2[s] == 7'd120)) begin
            slot_complete[s] <= 1'b1;
          end
          if (previous_complete && (s == 2)) begin
            slot_complete[s] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
