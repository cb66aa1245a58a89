module ofe_tensor_writer
  import ofe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 frame_start,
  input  logic [1:0]           frame_slot,
  input  logic [2:0][19:0]     slot_base,
  input  logic [2:0][1:0]      written_frame,
  input  logic [2:0][5:0]      written_row,
  input  logic [1:0][1:0]      context_slot,

  output logic [3:0]           read_request,
  output logic [8:0]           read_address,
  input  logic [3:0]           read_grant,
  input  logic [3:0]           read_data_valid,
  input  logic [3:0][31:0]     read_data,

  output logic                 write_request_valid,
  input  logic                 write_request_ready,
  output logic [31:0]          write_request_address,
  output logic [5:0]           write_request_beats,
  output logic [7:0]           write_request_tag,
  output logic                 write_data_valid,
  input  logic                 write_data_ready,
  output logic [127:0]         write_data,
  input  logic                 write_done_valid,
  input  logic [7:0]           write_done_tag,
  input  logic                 write_done_error,

  output logic [2:0][1:0]      read_frame,
  output logic [2:0][5:0]      read_row,
  output logic [1:0]           quarter_read_frame,
  output logic [5:0]           quarter_read_row,

  output logic [2:0][2:0][5:0] descriptor_committed,
  output logic [2:0]           slot_error
);

  logic [2:0][1:0] send_frame;
  logic [2:0][5:0] send_row;
  logic [2:0]      ready;
  logic            select;
  logic [1:0]      select_level;
  logic [1:0]      select_slot;
  logic [31:0]     select_address;
  logic [31:0]     row_offset;
  logic [1:0]      slot;
  logic            addressing;

  logic            active;
  logic [1:0]      level;
  logic [5:0]      row;
  logic            last_read;
  logic [1:0]      bank;
  logic            row_odd;
  logic [5:0]      beat;
  logic [2:0]      issued;
  logic [2:0]      received;
  logic            request_pending;
  logic            beat_full;
  logic            beat_sent;
  logic [2:0]      word_offset;
  logic            beat_clock;

  // rows ready to go, level 2 first as its rows are overwritten soonest
  always_comb begin
    for (int n = 0; n < 3; n++) begin
      ready[n] = ((written_frame[n] == send_frame[n]) && (written_row[n] > send_row[n]))
                 || (written_frame[n] == send_frame[n] + 2'd1);
    end
  end

  assign select = !active && (ready != 3'd0);
  assign select_level = ready[2] ? 2'd2 : (ready[1] ? 2'd1 : 2'd0);
  assign select_slot = context_slot[send_frame[select_level][0]];

  // burst address, a cycle after the choice
  assign row_offset = ({26'd0, row} << 9) + ({26'd0, row} << 7);
  assign select_address = {slot_base[slot], 12'd0} + DESCRIPTOR_OFFSET
                          + ((level == 2'd0) ? 32'd0 : ((level == 2'd1) ? DESCRIPTOR_LEVEL_PITCH : {DESCRIPTOR_LEVEL_PITCH[30:0], 1'b0}))
                          + row_offset;

  // beat k holds features 2k and 2k + 1, at words 6k, 6k + 1, 6k + 3 and 6k + 4, or 320 + 4k on level 1
  assign word_offset = {1'b0, issued[1:0]} + {2'd0, issued[1]};
  assign read_address = (level == 2'd1) ? (9'd320 + {1'b0, beat, 2'd0} + {7'd0, issued[1:0]})
                                        : ((row_odd ? 9'd240 : 9'd0) + {1'b0, beat, 2'd0} + {2'd0, beat, 1'b0} + {6'd0, word_offset});
  assign last_read = read_request[bank] && read_grant[bank] && (issued == 3'd3) && (beat == 6'd39);
  assign write_data_valid = beat_full && !request_pending;
  assign beat_sent = write_data_valid && write_data_ready;

  always_comb begin
    read_request = '0;
    read_request[bank] = active && (issued != 3'd4) && !beat_full;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 3; n++) begin
        send_frame[n] <= 2'd1;
      end
      send_row <= '0;
      active <= 1'b0;
      level <= '0;
      row <= '0;
      bank <= '0;
      row_odd <= 1'b0;
      beat <= '0;
      issued <= '0;
      received <= '0;
      request_pending <= 1'b0;
      beat_full <= 1'b0;
      write_request_valid <= 1'b0;
      write_request_address <= '0;
      slot <= '0;
      addressing <= 1'b0;
      write_request_beats <= '0;
      write_request_tag <= '0;
    end else begin
      if (select) begin
        active <= 1'b1;
        level <= select_level;
        row <= send_row[select_level];
        bank <= (select_level == 2'd2) ? {1'b1, send_row[select_level][1]} : select_level;
        row_odd <= send_row[select_level][0];
        beat <= '0;
        issued <= '0;
        received <= '0;
        request_pending <= 1'b1;
        beat_full <= 1'b0;
        slot <= select_slot;
        addressing <= 1'b1;
        write_request_beats <= 6'd40;
        write_request_tag <= {4'd0, select_level, select_slot};
        if (send_row[select_level] == 6'd59) begin
          send_row[select_level] <= '0;
          send_frame[select_level] <= send_frame[select_level] + 2'd1;
        end else begin
          send_row[select_level] <= send_row[select_level] + 6'd1;
        end
      end else begin
        if (addressing) begin
          addressing <= 1'b0;
          write_request_valid <= 1'b1;
          write_request_address <= select_address;
        end
        if (write_request_valid && write_request_ready) begin
          write_request_valid <= 1'b0;
          request_pending <= 1'b0;
        end
        if (read_request[bank] && read_grant[bank]) begin
          issued <= issued + 3'd1;
        end
        if (read_data_valid[bank] && active) begin
          received <= received + 3'd1;
          if (received == 3'd3) begin
            beat_full <= 1'b1;
          end
        end
        if (beat_sent) begin
          beat_full <= 1'b0;
          issued <= '0;
          received <= '0;
          beat <= beat + 6'd1;
          if (beat == 6'd39) begin
            active <= 1'b0;
          end
        end
      end
    end
  end

  // next row to be read out, per level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 3; n++) begin
        read_frame[n] <= 2'd1;
      end
      read_row <= '0;
    end else if (last_read) begin
      if (row == 6'd59) begin
        read_row[level] <= '0;
        read_frame[level] <= read_frame[level] + 2'd1;
      end else begin
        read_row[level] <= row + 6'd1;
      end
    end
  end

  assign quarter_read_frame = read_frame[1];
  assign quarter_read_row = read_row[1];

  ofe_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (active && read_data_valid[bank]),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  // constant word indices, since Verilator misreads the negative-offset select Yosys writes for a variable one
  always_ff @(posedge beat_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else if (active && read_data_valid[bank]) begin
      for (int word = 0; word < 4; word++) begin
        if (received[1:0] == 2'(word)) begin
          write_data[32 * word +: 32] <= read_data[bank];
        end
      end
    end
  end

  // descriptor rows committed per slot and level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_committed <= '0;
      slot_error <= '0;
    end else begin
      for (int s = 0; s < 3; s++) begin
        if (frame_start && (frame_slot == 2'(s))) begin
          descriptor_committed[s] <= '0;
          slot_error[s] <= 1'b0;
        end else if (write_done_valid && (write_done_tag[1:0] == 2'(s))) begin
          descriptor_committed[s][write_done_tag[3:2]] <= descriptor_committed[s][write_done_tag[3:2]] + 6'd1;
          if (write_done_error) begin
            slot_error[s] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
