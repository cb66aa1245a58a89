`timescale 1ns / 1ps

module tb_stream;

  localparam int SLOT_WORDS = 32400;
  localparam int FRAMES_MAX = 8;
  localparam longint CYCLE_LIMIT = 4000000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #4.255 clk = !clk;

  // design signals
  logic [15:0]          pix_tdata;
  logic                 pix_tvalid;
  logic                 pix_tready;
  logic                 pix_tuser;
  logic                 pix_tlast;
  logic                 cfg_valid;
  logic [3:0]           cfg_pixel_shift;
  logic                 cfg_previous_valid;
  logic [25:0]          cfg_eigen_threshold;
  logic [2:0][19:0]     cfg_slot_base;
  logic                 frame_start;
  logic [1:0]           frame_slot;
  logic [1:0]           frame_prev_slot;
  logic                 frame_track;
  logic [2:0][19:0]     slot_base;
  logic [2:0]           slot_in_use;
  logic [2:0]           slot_complete;
  logic [2:0][8:0]      committed_level0;
  logic [2:0][7:0]      committed_level1;
  logic [2:0][6:0]      committed_level2;
  logic [2:0]           pyramid_slot_error;
  logic [2:0][2:0][5:0] descriptor_committed;
  logic [2:0]           descriptor_slot_error;
  logic [2:0]           column_valid;
  logic [2:0][9:0]      column_x;
  logic [2:0][8:0]      column_y;
  logic [2:0][7:0]      column_top;
  logic [2:0][7:0]      column_middle;
  logic [2:0][7:0]      column_bottom;
  logic [1:0]           write_request_valid;
  logic [1:0]           write_request_ready;
  logic [1:0][31:0]     write_request_address;
  logic [1:0][5:0]      write_request_beats;
  logic [1:0][7:0]      write_request_tag;
  logic [1:0]           write_data_valid;
  logic [1:0]           write_data_ready;
  logic [1:0][127:0]    write_data;
  logic [1:0]           write_done_valid;
  logic [7:0]           write_done_tag;
  logic                 write_done_error;
  logic                 event_overrun;
  logic                 event_short_line;
  logic                 event_long_line;
  logic                 event_short_frame;
  logic                 event_long_frame;
  logic                 event_unframed;
  logic [15:0]          frames_built;
  logic [6:0]           bist_fail;

  ofe_pyramid u_pyramid (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
    .pix_tdata             (pix_tdata),
    .pix_tvalid            (pix_tvalid),
    .pix_tready            (pix_tready),
    .pix_tuser             (pix_tuser),
    .pix_tlast             (pix_tlast),
    .cfg_valid             (cfg_valid),
    .cfg_pixel_shift       (cfg_pixel_shift),
    .cfg_previous_valid    (cfg_previous_valid),
    .cfg_slot_base         (cfg_slot_base),
    .frame_start           (frame_start),
    .frame_slot            (frame_slot),
    .frame_prev_slot       (frame_prev_slot),
    .frame_track           (frame_track),
    .slot_base             (slot_base),
    .slot_in_use           (slot_in_use),
    .slot_complete         (slot_complete),
    .committed_level0      (committed_level0),
    .committed_level1      (committed_level1),
    .committed_level2      (committed_level2),
    .slot_error            (pyramid_slot_error),
    .column_valid          (column_valid),
    .column_x              (column_x),
    .column_y              (column_y),
    .column_top            (column_top),
    .column_middle         (column_middle),
    .column_bottom         (column_bottom),
    .write_request_valid   (write_request_valid[0]),
    .write_request_ready   (write_request_ready[0]),
    .write_request_address (write_request_address[0]),
    .write_request_beats   (write_request_beats[0]),
    .write_request_tag     (write_request_tag[0]),
    .write_data_valid      (write_data_valid[0]),
    .write_data_ready      (write_data_ready[0]),
    .write_data            (write_data[0]),
    .write_done_valid      (write_done_valid[0]),
    .write_done_tag        (write_done_tag),
    .write_done_error      (write_done_error),
    .event_overrun         (event_overrun),
    .event_short_line      (event_short_line),
    .event_long_line       (event_long_line),
    .event_short_frame     (event_short_frame),
    .event_long_frame      (event_long_frame),
    .event_unframed        (event_unframed),
    .frames_built          (frames_built),
    .bist_enable           (1'b0),
    .bist_write            (1'b0),
    .bist_read             (1'b0),
    .bist_address          (9'd0),
    .bist_write_ones       (1'b0),
    .bist_check            (1'b0),
    .bist_expect_ones      (1'b0),
    .bist_clear            (1'b0),
    .bist_fail             (bist_fail[2:0])
  );

  ofe_tensor u_tensor (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
    .cfg_eigen_threshold   (cfg_eigen_threshold),
    .frame_start           (frame_start),
    .frame_slot            (frame_slot),
    .slot_base             (slot_base),
    .column_valid          (column_valid),
    .column_x              (column_x),
    .column_y              (column_y),
    .column_top            (column_top),
    .column_middle         (column_middle),
    .column_bottom         (column_bottom),
    .write_request_valid   (write_request_valid[1]),
    .write_request_ready   (write_request_ready[1]),
    .write_request_address (write_request_address[1]),
    .write_request_beats   (write_request_beats[1]),
    .write_request_tag     (write_request_tag[1]),
    .write_data_valid      (write_data_valid[1]),
    .write_data_ready      (write_data_ready[1]),
    .write_data            (write_data[1]),
    .write_done_valid      (write_done_valid[1]),
    .write_done_tag        (write_done_tag),
    .write_done_error      (write_done_error),
    .descriptor_committed  (descriptor_committed),
    .slot_error            (descriptor_slot_error),
    .bist_enable           (1'b0),
    .bist_write            (1'b0),
    .bist_read             (1'b0),
    .bist_address          (9'd0),
    .bist_write_ones       (1'b0),
    .bist_check            (1'b0),
    .bist_expect_ones      (1'b0),
    .bist_clear            (1'b0),
    .bist_fail             (bist_fail[6:3])
  );

  // stimulus and expectations from make_stream.py
  string     directory;
  logic [26:0] beats[$];
  int        frame_count;
  int        expected_window[FRAMES_MAX + 1];
  logic      frame_discard[FRAMES_MAX];
  logic [3:0] frame_shift[FRAMES_MAX];
  logic      frame_previous_valid[FRAMES_MAX];
  logic [25:0] frame_threshold[FRAMES_MAX];
  logic [2:0][19:0] frame_bases[FRAMES_MAX];
  logic [2:0] frame_in_use[FRAMES_MAX];
  logic [1:0] frame_expected_slot[FRAMES_MAX];
  logic [1:0] frame_expected_previous[FRAMES_MAX];
  logic      frame_expected_track[FRAMES_MAX];
  int        frame_built_index[FRAMES_MAX];
  int        built_frames;
  int        errors = 0;
  longint    cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  initial begin
    int handle;
    int status;
    int value;
    int fields[13];
    if (!$value$plusargs("directory=%s", directory)) begin
      directory = ".";
    end
    handle = $fopen({directory, "/beats.hex"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s/beats.hex", directory);
    end
    while (!$feof(handle)) begin
      status = $fscanf(handle, "%h\n", value);
      if (status == 1) begin
        beats.push_back(value[26:0]);
      end
    end
    $fclose(handle);
    handle = $fopen({directory, "/frames.txt"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s/frames.txt", directory);
    end
    status = $fscanf(handle, "%h\n", expected_window[0]);
    frame_count = 0;
    built_frames = 0;
    while (!$feof(handle)) begin
      status = $fscanf(handle, "%h %h %h %h %h %h %h %h %h %h %h %h %h\n", fields[0], fields[1], fields[2],
                       fields[3], fields[4], fields[5], fields[6], fields[7], fields[8], fields[9],
                       fields[10], fields[11], fields[12]);
      if (status == 13) begin
        frame_discard[frame_count] = fields[0][0];
        frame_shift[frame_count] = fields[1][3:0];
        frame_previous_valid[frame_count] = fields[2][0];
        frame_threshold[frame_count] = fields[3][25:0];
        frame_bases[frame_count][0] = fields[4][19:0];
        frame_bases[frame_count][1] = fields[5][19:0];
        frame_bases[frame_count][2] = fields[6][19:0];
        frame_in_use[frame_count] = fields[7][2:0];
        frame_expected_slot[frame_count] = fields[8][1:0];
        frame_expected_previous[frame_count] = fields[9][1:0];
        frame_expected_track[frame_count] = fields[10][0];
        expected_window[frame_count + 1] = fields[11];
        frame_built_index[frame_count] = fields[12] - 1;
        if (fields[12] != 0) begin
          built_frames++;
        end
        frame_count++;
      end
    end
    $fclose(handle);
    $display("%0d beats, %0d frames, %0d built", beats.size(), frame_count, built_frames);
  end

  // reset, then beats with no configuration, then the configuration of the first frame
  int  first_configured;
  int  current;
  int  idle;
  int  frame_events = 0;

  initial begin
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic int gap_of(input int index);
    if (index >= beats.size()) begin
      return 0;
    end
    return int'(beats[index][25:18]);
  endfunction

  always @(posedge clk) begin
    int next;
    int wait_cycles;
    if (!rst_n) begin
      current <= 0;
      idle <= 0;
      pix_tvalid <= 1'b0;
      pix_tdata <= '0;
      pix_tuser <= 1'b0;
      pix_tlast <= 1'b0;
    end else begin
      next = current;
      wait_cycles = idle;
      if (pix_tvalid && pix_tready) begin
        next = current + 1;
        wait_cycles = gap_of(next);
      end else if (!pix_tvalid && (wait_cycles > 0)) begin
        wait_cycles = wait_cycles - 1;
      end
      if ((next < beats.size()) && (wait_cycles == 0) && (beats[next][26] || cfg_valid)) begin
        pix_tvalid <= 1'b1;
        pix_tdata <= beats[next][15:0];
        pix_tuser <= beats[next][17];
        pix_tlast <= beats[next][16];
      end else begin
        pix_tvalid <= 1'b0;
      end
      current <= next;
      idle <= wait_cycles;
    end
  end

  task automatic apply_configuration(input int index);
    if (index < frame_count) begin
      cfg_pixel_shift <= frame_shift[index];
      cfg_previous_valid <= frame_previous_valid[index];
      cfg_eigen_threshold <= frame_threshold[index];
      cfg_slot_base <= frame_bases[index];
      slot_in_use <= frame_in_use[index];
    end
  endtask

  initial begin
    cfg_valid = 1'b0;
    cfg_pixel_shift = '0;
    cfg_previous_valid = 1'b0;
    cfg_eigen_threshold = '0;
    cfg_slot_base = '0;
    slot_in_use = '0;
    wait (rst_n);
    first_configured = 0;
    while ((first_configured < beats.size()) && beats[first_configured][26]) begin
      first_configured++;
    end
    wait (current >= first_configured);
    repeat (20) @(posedge clk);
    apply_configuration(0);
    cfg_valid <= 1'b1;
  end

  // write client responder: one request at a time, its beats in order, responses in request order
  logic [127:0] dram [longint];
  logic         busy = 1'b0;
  int           busy_client;
  longint       busy_word;
  int           busy_left;
  logic [7:0]   busy_tag;
  logic         busy_error;
  int           last_grant = 0;
  logic [9:0]   done_queue [$];
  longint       done_due [$];
  logic         pyramid_error_done = 1'b0;
  logic         descriptor_error_done = 1'b0;
  int           request_percent = 75;
  int           data_percent = 80;
  int           response_latency = 30;

  initial begin
    void'($value$plusargs("request_percent=%d", request_percent));
    void'($value$plusargs("data_percent=%d", data_percent));
    void'($value$plusargs("response_latency=%d", response_latency));
  end

  always @(posedge clk) begin
    int choice;
    logic [9:0] entry;
    if (!rst_n) begin
      write_request_ready <= '0;
      write_data_ready <= '0;
      write_done_valid <= '0;
      write_done_tag <= '0;
      write_done_error <= 1'b0;
    end else begin
      if (busy && write_data_valid[busy_client] && write_data_ready[busy_client]) begin
        dram[busy_word] = write_data[busy_client];
        busy_word = busy_word + 1;
        busy_left = busy_left - 1;
        if (busy_left == 0) begin
          busy = 1'b0;
          done_queue.push_back({busy_client[0], busy_error, busy_tag});
          done_due.push_back(cycle + longint'($urandom_range(2, response_latency)));
        end
      end
      for (int client = 0; client < 2; client++) begin
        if (write_request_valid[client] && write_request_ready[client]) begin
          if (busy) begin
            fail("request accepted while busy");
          end
          busy = 1'b1;
          busy_client = client;
          busy_word = longint'(write_request_address[client] >> 4);
          busy_left = int'(write_request_beats[client]);
          busy_tag = write_request_tag[client];
          busy_error = 1'b0;
          last_grant = client;
          if (write_request_address[client][3:0] != 4'd0) begin
            fail("unaligned request");
          end
          // one error response on each client: a level-1 row of slot 1, a level-2 descriptor row of slot 2
          if ((client == 0) && !pyramid_error_done && (write_request_tag[0] == 8'h05)) begin
            busy_error = 1'b1;
            pyramid_error_done = 1'b1;
          end
          if ((client == 1) && !descriptor_error_done && (write_request_tag[1] == 8'h0A)) begin
            busy_error = 1'b1;
            descriptor_error_done = 1'b1;
          end
        end
      end
      write_request_ready <= '0;
      if (!busy && ($urandom_range(0, 99) < request_percent)) begin
        if (write_request_valid[0] && write_request_valid[1]) begin
          choice = 1 - last_grant;
        end else begin
          choice = write_request_valid[1] ? 1 : 0;
        end
        write_request_ready[choice] <= 1'b1;
      end
      write_data_ready <= '0;
      if (busy && ($urandom_range(0, 99) < data_percent)) begin
        write_data_ready[busy_client] <= 1'b1;
      end
      write_done_valid <= '0;
      if ((done_queue.size() != 0) && (done_due[0] <= cycle)) begin
        entry = done_queue.pop_front();
        void'(done_due.pop_front());
        write_done_tag <= entry[7:0];
        write_done_error <= entry[8];
        write_done_valid[entry[9]] <= 1'b1;
      end
    end
  end

  // frame starts and events
  logic [5:0] window_events = '0;
  int         window_index = 0;
  int         slot_frame [3] = '{-1, -1, -1};
  logic [2:0][19:0] slot_frame_base;
  int         pyramid_done [3] = '{0, 0, 0};
  int         descriptor_done [3] = '{0, 0, 0};
  int         checked = 0;
  logic [5:0] cycle_events;

  task automatic close_window();
    if (window_events != expected_window[window_index][5:0]) begin
      fail($sformatf("event window %0d: events %02x, expected %02x", window_index, window_events,
                     expected_window[window_index][5:0]));
    end else begin
      $display("event window %0d: events %02x as expected", window_index, window_events);
    end
    window_index++;
    window_events = '0;
  endtask

  assign cycle_events = {event_unframed, event_long_frame, event_short_frame, event_long_line, event_short_line,
                         event_overrun};

  always @(posedge clk) begin
    if (rst_n) begin
      if (frame_start || event_overrun) begin
        close_window();
        if (frame_events >= frame_count) begin
          fail("more frames than the stream holds");
        end else if (event_overrun) begin
          if (!frame_discard[frame_events]) begin
            fail($sformatf("frame %0d discarded, expected to be built", frame_events));
          end
        end else begin
          if (frame_discard[frame_events]) begin
            fail($sformatf("frame %0d built, expected to be discarded", frame_events));
          end
          if ((frame_slot != frame_expected_slot[frame_events]) || (frame_prev_slot != frame_expected_previous[frame_events])
              || (frame_track != frame_expected_track[frame_events])) begin
            fail($sformatf("frame %0d: slot %0d previous %0d track %0d, expected %0d %0d %0d", frame_events,
                           frame_slot, frame_prev_slot, frame_track, frame_expected_slot[frame_events],
                           frame_expected_previous[frame_events], frame_expected_track[frame_events]));
          end
          slot_frame[frame_slot] = frame_built_index[frame_events];
          slot_frame_base[frame_slot] = frame_bases[frame_events][frame_slot];
          pyramid_done[frame_slot] = 0;
          descriptor_done[frame_slot] = 0;
          $display("frame %0d starts in slot %0d at cycle %0d", frame_events, frame_slot, cycle);
        end
        frame_events++;
        apply_configuration(frame_events);
      end
      window_events = window_events | cycle_events;
    end
  end

  // completed frames are compared word by word with the reference
  logic [127:0] expected_image [SLOT_WORDS];

  task automatic check_slot(input int slot);
    int frame;
    longint base;
    int mismatches;
    int level;
    frame = slot_frame[slot];
    base = longint'({slot_frame_base[slot], 12'd0}) >> 4;
    $readmemh($sformatf("%s/expected_%0d.hex", directory, frame), expected_image);
    mismatches = 0;
    for (int word = 0; word < SLOT_WORDS; word++) begin
      if (!dram.exists(base + word) || (dram[base + word] !== expected_image[word])) begin
        mismatches++;
        if (mismatches <= 10) begin
          fail($sformatf("frame %0d slot %0d byte offset 0x%05x: %032x, expected %032x", frame, slot, 16 * word,
                         dram.exists(base + word) ? dram[base + word] : 128'hx, expected_image[word]));
        end
      end
    end
    if ((committed_level0[slot] != 9'd480) || (committed_level1[slot] != 8'd240) || (committed_level2[slot] != 7'd120)
        || !slot_complete[slot]) begin
      fail($sformatf("slot %0d: committed %0d %0d %0d complete %0d", slot, committed_level0[slot],
                     committed_level1[slot], committed_level2[slot], slot_complete[slot]));
    end
    for (level = 0; level < 3; level++) begin
      if (descriptor_committed[slot][level] != 6'd60) begin
        fail($sformatf("slot %0d: %0d descriptor rows of level %0d committed", slot, descriptor_committed[slot][level],
                       level));
      end
    end
    if (pyramid_slot_error[slot] != (slot == 1)) begin
      fail($sformatf("slot %0d: pyramid slot error %0d", slot, pyramid_slot_error[slot]));
    end
    if (descriptor_slot_error[slot] != (slot == 2)) begin
      fail($sformatf("slot %0d: descriptor slot error %0d", slot, descriptor_slot_error[slot]));
    end
    $display("frame %0d in slot %0d checked at cycle %0d: %0d of %0d words differ", frame, slot, cycle, mismatches,
             SLOT_WORDS);
    checked++;
  endtask

  logic [2:0] check_due = '0;
  logic [2:0] check_now = '0;

  always @(posedge clk) begin
    if (rst_n) begin
      check_now <= check_due;
      for (int slot = 0; slot < 3; slot++) begin
        if (check_now[slot]) begin
          check_slot(slot);
        end
      end
      check_due <= '0;
      for (int client = 0; client < 2; client++) begin
        if (write_done_valid[client]) begin
          if (client == 0) begin
            pyramid_done[write_done_tag[1:0]]++;
          end else begin
            descriptor_done[write_done_tag[1:0]]++;
          end
          if ((pyramid_done[write_done_tag[1:0]] == 840) && (descriptor_done[write_done_tag[1:0]] == 180)) begin
            check_due[write_done_tag[1:0]] <= 1'b1;
          end
        end
      end
    end
  end

  // the tensor unit is never stalled: a window stage must not see a pixel while it holds a completed block
  always @(posedge clk) begin
    if (rst_n) begin
      if (u_tensor.level_path[0].u_window.product_valid
          && (u_tensor.level_path[0].u_window.deferred || (u_tensor.level_path[0].u_window.extra != 0))) begin
        fail("level-0 window stage overrun");
      end
      if (u_tensor.level_path[1].u_window.product_valid
          && (u_tensor.level_path[1].u_window.deferred || (u_tensor.level_path[1].u_window.extra != 0))) begin
        fail("level-1 window stage overrun");
      end
      if (u_tensor.level_path[2].u_window.product_valid
          && (u_tensor.level_path[2].u_window.deferred || (u_tensor.level_path[2].u_window.extra != 0))) begin
        fail("level-2 window stage overrun");
      end
    end
  end

  // in-place descriptors of levels 0 and 2 must be read out before their window row is reused,
  // and level-1 quarters must be fetched before they are reused
  logic [3:0][1:0][79:0] descriptor_pending = '0;
  logic [1:0][79:0]      quarter_pending = '0;
  longint                store_time [4][2][80];
  longint                slack_minimum [4];
  int                    freeze_cycles = 0;

  function automatic int window_of(input logic [8:0] address, input int level);
    if (level == 1) begin
      return (int'(address) % 160) / 2;
    end
    return (int'(address) % 240) / 3;
  endfunction

  always @(posedge clk) begin
    int bank;
    int slot;
    int column;
    if (rst_n) begin
      for (int memory = 0; memory < 4; memory++) begin
        if (u_tensor.sums_write_valid[memory]) begin
          case (memory)
            0: begin
              if (u_tensor.memory_path[0].u_accumulate.stage[3].first) begin
                slot = (u_tensor.sums_write_address[0] >= 240) ? 1 : 0;
                column = window_of(u_tensor.sums_write_address[0], 0);
                if (descriptor_pending[0][slot][column]) begin
                  fail($sformatf("level-0 window row reused at slot %0d window %0d before its descriptor left", slot, column));
                end
              end
            end
            1: begin
              if (u_tensor.memory_path[1].u_accumulate.stage[3].first) begin
                slot = (u_tensor.sums_write_address[1] >= 160) ? 1 : 0;
                column = window_of(u_tensor.sums_write_address[1], 1);
                if (quarter_pending[slot][column]) begin
                  fail($sformatf("level-1 quarter reused at slot %0d window %0d before it was fetched", slot, column));
                end
              end
            end
            default: begin
              if (((memory == 2) && u_tensor.memory_path[2].u_accumulate.stage[3].first)
                  || ((memory == 3) && u_tensor.memory_path[3].u_accumulate.stage[3].first)) begin
                slot = (u_tensor.sums_write_address[memory] >= 240) ? 1 : 0;
                column = window_of(u_tensor.sums_write_address[memory], 2);
                if (descriptor_pending[memory][slot][column]) begin
                  fail($sformatf("level-2 window row reused in memory %0d slot %0d window %0d before its descriptor left",
                                 memory, slot, column));
                end
                if ((column == 0) && (store_time[memory][slot][79] != 0)) begin
                  if ((slack_minimum[memory] == 0) || (cycle - store_time[memory][slot][79] < slack_minimum[memory])) begin
                    slack_minimum[memory] = cycle - store_time[memory][slot][79];
                  end
                end
              end
            end
          endcase
        end
      end
      // the last quarter row of quarter q completes it
      if (u_tensor.sums_write_valid[1] && u_tensor.memory_path[1].u_accumulate.stage[3].carry) begin
        if ((((int'(u_tensor.memory_path[1].u_accumulate.row) + 1) % 4) == 3) || (u_tensor.memory_path[1].u_accumulate.row == 239)) begin
          slot = (u_tensor.sums_write_address[1] >= 160) ? 1 : 0;
          quarter_pending[slot][window_of(u_tensor.sums_write_address[1], 1)] = 1'b1;
        end
      end
      if (u_tensor.u_descriptor.fetch_start && (u_tensor.u_descriptor.fetch_level == 1)) begin
        quarter_pending[u_tensor.u_descriptor.next_row[1][0]][u_tensor.u_descriptor.next_column[1]] = 1'b0;
        if (u_tensor.u_descriptor.next_row[1] == 59) begin
          quarter_pending[0][u_tensor.u_descriptor.next_column[1]] = 1'b0;
        end
      end
      if (u_tensor.u_descriptor.output_stored && u_tensor.u_descriptor.output_word
          && (u_tensor.u_descriptor.output_level != 1)) begin
        bank = int'(u_tensor.u_descriptor.output_bank);
        slot = int'(u_tensor.u_descriptor.output_row[0]);
        descriptor_pending[bank][slot][u_tensor.u_descriptor.output_column] = 1'b1;
        store_time[bank][slot][u_tensor.u_descriptor.output_column] = cycle;
      end
      if (u_tensor.u_writer.active && (u_tensor.u_writer.level != 1) && u_tensor.u_writer.read_request[u_tensor.u_writer.bank]
          && u_tensor.u_writer.read_grant[u_tensor.u_writer.bank] && (u_tensor.u_writer.issued == 3)) begin
        bank = int'(u_tensor.u_writer.bank);
        slot = int'(u_tensor.u_writer.row_odd);
        descriptor_pending[bank][slot][2 * u_tensor.u_writer.beat] = 1'b0;
        descriptor_pending[bank][slot][2 * u_tensor.u_writer.beat + 1] = 1'b0;
      end
      if (!u_tensor.u_descriptor.advance) begin
        freeze_cycles++;
      end
    end
  end

  // columns of each level come row by row in increasing x
  int column_expected_x [3];
  int column_expected_y [3];

  always @(posedge clk) begin
    if (rst_n) begin
      for (int level = 0; level < 3; level++) begin
        if (frame_start) begin
          column_expected_x[level] = 0;
          column_expected_y[level] = 0;
        end
        if (column_valid[level]) begin
          if ((int'(column_x[level]) != column_expected_x[level]) || (int'(column_y[level]) != column_expected_y[level])) begin
            fail($sformatf("level %0d column (%0d, %0d), expected (%0d, %0d)", level, column_x[level], column_y[level],
                           column_expected_x[level], column_expected_y[level]));
          end
          column_expected_x[level] = int'(column_x[level]) + 1;
          column_expected_y[level] = int'(column_y[level]);
          if (column_expected_x[level] == (640 >> level)) begin
            column_expected_x[level] = 0;
            column_expected_y[level]++;
          end
        end
      end
    end
  end

  // stalls of the pixel port while a frame's lines stream, the framer being in its line state
  longint stall_cycles [FRAMES_MAX];

  always @(posedge clk) begin
    if (rst_n) begin
      if (u_pyramid.u_framer.state == 4'd1) begin
        if (pix_tvalid && !pix_tready && (frame_events > 0)) begin
          stall_cycles[frame_events - 1]++;
        end
      end
    end
  end

  // the end
  initial begin
    for (int n = 0; n < FRAMES_MAX; n++) begin
      stall_cycles[n] = 0;
    end
    for (int n = 0; n < 4; n++) begin
      slack_minimum[n] = 0;
      for (int slot = 0; slot < 2; slot++) begin
        for (int column = 0; column < 80; column++) begin
          store_time[n][slot][column] = 0;
        end
      end
    end
    wait (rst_n);
    wait ((frame_count > 0) && (current >= beats.size()) && (checked == built_frames) && (built_frames > 0)
          || (cycle >= CYCLE_LIMIT));
    repeat (200) @(posedge clk);
    if (cycle >= CYCLE_LIMIT) begin
      fail($sformatf("cycle limit reached with %0d of %0d beats and %0d of %0d frames checked", current, beats.size(),
                     checked, built_frames));
    end
    close_window();
    if (window_index != frame_count + 1) begin
      fail($sformatf("%0d event windows, expected %0d", window_index, frame_count + 1));
    end
    if (frames_built != 16'(built_frames)) begin
      fail($sformatf("frames_built %0d, expected %0d", frames_built, built_frames));
    end
    if (bist_fail != '0) begin
      fail("BIST fail bits set without a run");
    end
    for (int n = 0; n < frame_count; n++) begin
      $display("frame %0d: %0d stall cycles while lines stream", n, stall_cycles[n]);
    end
    $display("descriptor engine held for %0d cycles; shortest time from a level-2 row's last descriptor to its reuse: %0d, %0d cycles",
             freeze_cycles, slack_minimum[2], slack_minimum[3]);
    if (errors == 0) begin
      $display("PASS: %0d frames checked, %0d cycles", checked, cycle);
      $finish;
    end else begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
  end

endmodule
