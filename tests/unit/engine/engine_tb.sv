module engine_tb;
  import engine_test_pkg::*;

  localparam int FEATURES = 4800;
  localparam int JOBS = 3 * FEATURES;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = !clk;

  // dut ports
  logic                 frame_start = 1'b0;
  logic [1:0]           frame_slot = '0;
  logic [1:0]           frame_prev_slot = '0;
  logic                 frame_track = 1'b0;
  logic [2:0][19:0]     slot_base_port;
  logic [2:0]           slot_in_use;
  logic [2:0]           slot_complete = '0;
  logic [2:0][8:0]      committed_level0 = '0;
  logic [2:0][7:0]      committed_level1 = '0;
  logic [2:0][6:0]      committed_level2 = '0;
  logic [2:0]           pyramid_slot_error = '0;
  logic [2:0][2:0][5:0] descriptor_committed = '0;
  logic [2:0]           descriptor_slot_error = '0;
  logic [2:0]           cfg_iter_max = '0;
  logic [7:0]           cfg_epsilon = '0;
  logic [15:0]          cfg_outlier_threshold = '0;
  logic [31:0]          cfg_w_minimum = '0;
  logic [8:0][31:0]     cfg_homography = '0;
  logic                 predict_request_valid;
  logic                 predict_request_ready = 1'b0;
  logic [6:0]           predict_request_column;
  logic [5:0]           predict_request_row;
  logic [8:0][31:0]     predict_homography;
  logic [31:0]          predict_w_minimum;
  logic                 predict_response_valid = 1'b0;
  logic                 predict_response_ready;
  logic [15:0]          predict_d0x = '0;
  logic [15:0]          predict_d0y = '0;
  logic                 predict_none = 1'b0;
  logic                 read_request_valid;
  logic                 read_request_ready = 1'b0;
  logic [31:0]          read_request_address;
  logic [2:0]           read_request_beats;
  logic [15:0]          read_request_tag;
  logic                 read_data_valid = 1'b0;
  logic                 read_data_ready;
  logic [127:0]         read_data = '0;
  logic                 read_data_last = 1'b0;
  logic                 read_data_error = 1'b0;
  logic [15:0]          read_data_tag = '0;
  logic                 feature_valid;
  logic                 feature_ready = 1'b0;
  logic [63:0]          feature_data;
  logic [4:0]           loop_cycles_max;
  logic                 bist_enable = 1'b0;
  logic                 bist_write = 1'b0;
  logic                 bist_read = 1'b0;
  logic [7:0]           bist_address = '0;
  logic                 bist_write_ones = 1'b0;
  logic                 bist_check = 1'b0;
  logic                 bist_expect_ones = 1'b0;
  logic                 bist_clear = 1'b0;
  logic [7:0]           bist_fail;

  ofe_engine dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (1'b0),
    .frame_start            (frame_start),
    .frame_slot             (frame_slot),
    .frame_prev_slot        (frame_prev_slot),
    .frame_track            (frame_track),
    .slot_base              (slot_base_port),
    .slot_in_use            (slot_in_use),
    .slot_complete          (slot_complete),
    .committed_level0       (committed_level0),
    .committed_level1       (committed_level1),
    .committed_level2       (committed_level2),
    .pyramid_slot_error     (pyramid_slot_error),
    .descriptor_committed   (descriptor_committed),
    .descriptor_slot_error  (descriptor_slot_error),
    .cfg_iter_max           (cfg_iter_max),
    .cfg_epsilon            (cfg_epsilon),
    .cfg_outlier_threshold  (cfg_outlier_threshold),
    .cfg_w_minimum          (cfg_w_minimum),
    .cfg_homography         (cfg_homography),
    .predict_request_valid  (predict_request_valid),
    .predict_request_ready  (predict_request_ready),
    .predict_request_column (predict_request_column),
    .predict_request_row    (predict_request_row),
    .predict_homography     (predict_homography),
    .predict_w_minimum      (predict_w_minimum),
    .predict_response_valid (predict_response_valid),
    .predict_response_ready (predict_response_ready),
    .predict_d0x            (predict_d0x),
    .predict_d0y            (predict_d0y),
    .predict_none           (predict_none),
    .read_request_valid     (read_request_valid),
    .read_request_ready     (read_request_ready),
    .read_request_address   (read_request_address),
    .read_request_beats     (read_request_beats),
    .read_request_tag       (read_request_tag),
    .read_data_valid        (read_data_valid),
    .read_data_ready        (read_data_ready),
    .read_data              (read_data),
    .read_data_last         (read_data_last),
    .read_data_error        (read_data_error),
    .read_data_tag          (read_data_tag),
    .feature_valid          (feature_valid),
    .feature_ready          (feature_ready),
    .feature_data           (feature_data),
    .loop_cycles_max        (loop_cycles_max),
    .loop_cycles_clear      (1'b0),
    .bist_enable            (bist_enable),
    .bist_write             (bist_write),
    .bist_read              (bist_read),
    .bist_address           (bist_address),
    .bist_write_ones        (bist_write_ones),
    .bist_check             (bist_check),
    .bist_expect_ones       (bist_expect_ones),
    .bist_clear             (bist_clear),
    .bist_fail              (bist_fail)
  );

  // checks
  int passed = 0;
  int failed = 0;

  task automatic fail(string message);
    failed++;
    if (failed <= 40) $display("%0t FAIL %s", $time, message);
  endtask

  // scenario
  string test_name;
  bit    throughput;
  int    read_latency_min;
  int    read_latency_max;
  int    request_ready_percent;
  int    data_gap_percent;
  int    record_stall_percent;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // frames, as queued by the builder stand-in
  typedef struct {
    int               slot;
    int               prev_slot;
    logic [2:0]       iter_max;
    logic [7:0]       epsilon;
    logic [15:0]      outlier_threshold;
    logic [31:0]      w_minimum;
    logic [8:0][31:0] homography;
    bit               slot_error;
  } frame_t;

  frame_t frames [4];
  int     frames_pushed = 0;
  int     frame_tracked = 0;
  int     frames_finished = 0;

  // per feature: the prediction and descriptors it should use, then what the core reported
  int          plan_d0x [4][FEATURES];
  int          plan_d0y [4][FEATURES];
  bit          plan_none [4][FEATURES];
  logic [63:0] plan_descriptor [4][FEATURES][3];
  bit          seen_done [4][FEATURES][3];
  int          seen_dx [4][FEATURES][3];
  int          seen_dy [4][FEATURES][3];
  int          seen_iterations [4][FEATURES][3];
  bit          seen_clamp [4][FEATURES][3];
  bit          seen_read_error [4][FEATURES];

  function automatic logic [31:0] descriptor_address(int slot, int level, int column, int row);
    return ({slot_base[slot], 12'h000} + DESCRIPTOR_OFFSET + DESCRIPTOR_PITCH * level + 8 * (80 * row + column)) & ~32'hF;
  endfunction

  function automatic int job_feature(int job);
    return 2 * (job / 6) + (job % 2);
  endfunction

  function automatic int job_level(int job);
    return 2 - (job % 6) / 2;
  endfunction

  // start displacement: the prediction on level 2, twice the coarser result below it
  function automatic int start_x(int frame, int n, int level);
    return (level == 2) ? floor_shift(plan_d0x[frame][n], 2) : sat16(2 * seen_dx[frame][n][level + 1]);
  endfunction

  function automatic int start_y(int frame, int n, int level);
    return (level == 2) ? floor_shift(plan_d0y[frame][n], 2) : sat16(2 * seen_dy[frame][n][level + 1]);
  endfunction

  // request number index of a job: the descriptor, ten template rows, then 25 region rows
  function automatic void expected_request(int frame, int job, int index, output logic [31:0] address, output int beats);
    int n;
    int level;
    int cx;
    int cy;
    n = job_feature(job);
    level = job_level(job);
    cx = centre(level, n % 80);
    cy = centre(level, n / 80);
    if (index == 0) begin
      address = descriptor_address(frames[frame].slot, level, n % 80, n / 80);
      beats = 1;
    end else if (index <= 10) begin
      row_request(frames[frame].slot, level, floor_shift(cx - 4, 3), 3, cy - 4 + index - 1, address, beats);
    end else begin
      row_request(frames[frame].prev_slot, level, floor_shift(cx - 3 + floor_shift(start_x(frame, n, level), 6) - 8, 3), 4,
                  cy - 3 + floor_shift(start_y(frame, n, level), 6) - 8 + index - 11, address, beats);
    end
  endfunction

  task automatic make_plan(int frame);
    for (int n = 0; n < FEATURES; n++) begin
      predict(frame, n % 80, n / 80, plan_d0x[frame][n], plan_d0y[frame][n], plan_none[frame][n]);
      seen_read_error[frame][n] = 0;
      for (int level = 0; level < 3; level++) begin
        plan_descriptor[frame][n][level] = dram_word(descriptor_address(frames[frame].slot, level, n % 80, n / 80) + 32'(8 * (n % 2)));
        seen_done[frame][n][level] = 0;
      end
    end
  endtask

  function automatic logic [63:0] expected_record(int frame, int n);
    int          residual;
    bit          error;
    bit          valid;
    bit          clamped;
    bit          outlying;
    logic [63:0] word;
    error = seen_read_error[frame][n] || frames[frame].slot_error;
    valid = plan_descriptor[frame][n][0][60] && plan_descriptor[frame][n][1][60] && plan_descriptor[frame][n][2][60] && !error;
    clamped = seen_clamp[frame][n][0] || seen_clamp[frame][n][1] || seen_clamp[frame][n][2];
    residual = ((seen_dx[frame][n][0] > plan_d0x[frame][n]) ? seen_dx[frame][n][0] - plan_d0x[frame][n] : plan_d0x[frame][n] - seen_dx[frame][n][0])
             + ((seen_dy[frame][n][0] > plan_d0y[frame][n]) ? seen_dy[frame][n][0] - plan_d0y[frame][n] : plan_d0y[frame][n] - seen_dy[frame][n][0]);
    outlying = valid && !plan_none[frame][n] && (clamped || (residual > int'(frames[frame].outlier_threshold)));
    word = '0;
    word[15:0] = 16'(sat16(-seen_dx[frame][n][0]));
    word[31:16] = 16'(sat16(-seen_dy[frame][n][0]));
    word[38:32] = 7'(n % 80);
    word[44:39] = 6'(n / 80);
    word[47:45] = 3'(seen_iterations[frame][n][2]);
    word[50:48] = 3'(seen_iterations[frame][n][1]);
    word[53:51] = 3'(seen_iterations[frame][n][0]);
    word[54] = valid;
    word[55] = outlying;
    word[56] = clamped;
    word[57] = plan_none[frame][n];
    word[58] = error;
    return word;
  endfunction

  // builder stand-in: committed rows per slot, from one level-0 row count
  function automatic int descriptor_rows(int rows, int full, int step, int first);
    if (rows >= full) return 60;
    if (rows < first) return 0;
    return (rows - first) / step + 1;
  endfunction

  task automatic set_progress(int slot, int rows);
    int level1;
    int level2;
    level1 = (rows >= 480) ? 240 : ((rows < 1) ? 0 : (rows - 1) / 2);
    level2 = (level1 >= 240) ? 120 : ((level1 < 1) ? 0 : (level1 - 1) / 2);
    committed_level0[slot] <= 9'(rows);
    committed_level1[slot] <= 8'(level1);
    committed_level2[slot] <= 7'(level2);
    descriptor_committed[slot][0] <= 6'(descriptor_rows(rows, 480, 8, 10));
    descriptor_committed[slot][1] <= 6'(descriptor_rows(level1, 240, 4, 8));
    descriptor_committed[slot][2] <= 6'(descriptor_rows(level2, 120, 2, 7));
    slot_complete[slot] <= (rows >= 480);
  endtask

  task automatic build_slot(int slot, int cycles_per_row);
    for (int rows = 1; rows <= 480; rows++) begin
      repeat (cycles_per_row) @(negedge clk);
      set_progress(slot, rows);
    end
    @(negedge clk);
  endtask

  function automatic frame_t make_frame(int slot, int prev_slot, int iter_max, int threshold);
    frame_t f;
    f.slot = slot;
    f.prev_slot = prev_slot;
    f.iter_max = 3'(iter_max);
    f.epsilon = 8'($urandom);
    f.outlier_threshold = 16'(threshold);
    f.w_minimum = $urandom;
    for (int k = 0; k < 9; k++) f.homography[k] = $urandom;
    f.slot_error = 0;
    return f;
  endfunction

  task automatic start_frame(frame_t f, bit track);
    @(negedge clk);
    frame_start <= 1'b1;
    frame_slot <= 2'(f.slot);
    frame_prev_slot <= 2'(f.prev_slot);
    frame_track <= track;
    cfg_iter_max <= f.iter_max;
    cfg_epsilon <= f.epsilon;
    cfg_outlier_threshold <= f.outlier_threshold;
    cfg_w_minimum <= f.w_minimum;
    cfg_homography <= f.homography;
    if (track) begin
      generation[f.slot]++;
      frames[frames_pushed] = f;
      make_plan(frames_pushed);
    end
    @(posedge clk);
    if (track) frames_pushed++;
    @(negedge clk);
    frame_start <= 1'b0;
    frame_track <= 1'b0;
    // the configuration moves on at once, and the queued copy must not follow it
    cfg_iter_max <= 3'(random_range(1, 5));
    cfg_epsilon <= 8'($urandom);
    cfg_outlier_threshold <= 16'($urandom);
    cfg_w_minimum <= $urandom;
    for (int k = 0; k < 9; k++) cfg_homography[k] <= $urandom;
  endtask

  always_comb begin
    for (int s = 0; s < 3; s++) slot_base_port[s] = slot_base[s];
  end

  // slot_in_use against the queued frames
  always @(negedge clk) begin
    if (rst_n) begin
      logic [2:0] expected;
      expected = '0;
      for (int k = frame_tracked; k < frames_pushed; k++) begin
        expected[frames[k].slot] = 1'b1;
        expected[frames[k].prev_slot] = 1'b1;
      end
      if (slot_in_use !== expected) fail($sformatf("slot_in_use %b expected %b", slot_in_use, expected));
    end
  end

  // read responder: up to sixteen requests outstanding, beats in order
  typedef struct {
    logic [31:0] address;
    int          beats;
    logic [15:0] tag;
    longint      due;
  } read_t;

  read_t  reads [$];
  int     read_beat = 0;
  int     requests_seen = 0;
  int     beats_sent = 0;
  int     beat_errors_sent = 0;

  // expected request stream of the frame being tracked
  int request_job = 0;
  int request_index = 0;

  function automatic bit row_committed(logic [31:0] address);
    int slot;
    int offset;
    slot = slot_of(address);
    if (slot < 0) return 0;
    offset = int'(address - {slot_base[slot], 12'h000});
    if (offset >= DESCRIPTOR_OFFSET) begin
      int level;
      level = (offset - DESCRIPTOR_OFFSET) / DESCRIPTOR_PITCH;
      return ((offset - DESCRIPTOR_OFFSET) % DESCRIPTOR_PITCH) / 640 < int'(descriptor_committed[slot][level]);
    end
    if (offset >= LEVEL_OFFSET[2]) return (offset - LEVEL_OFFSET[2]) / 160 < int'(committed_level2[slot]);
    if (offset >= LEVEL_OFFSET[1]) return (offset - LEVEL_OFFSET[1]) / 320 < int'(committed_level1[slot]);
    return offset / 640 < int'(committed_level0[slot]);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      read_request_ready <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      if (read_request_valid && read_request_ready) begin
        read_t       item;
        logic [31:0] address;
        int          beats;
        int          n;
        int          level;
        n = job_feature(request_job);
        level = job_level(request_job);
        if ((request_index > 10) && (level < 2) && !seen_done[frame_tracked][n][level + 1]) begin
          fail($sformatf("frame %0d job %0d: region requested before level %0d was done", frame_tracked, request_job, level + 1));
        end
        expected_request(frame_tracked, request_job, request_index, address, beats);
        if ((read_request_address == address) && (int'(read_request_beats) == beats)) passed++;
        else fail($sformatf("frame %0d job %0d request %0d: %h x%0d expected %h x%0d", frame_tracked, request_job, request_index,
                            read_request_address, read_request_beats, address, beats));
        for (int b = 0; b < int'(read_request_beats); b++) begin
          if (!row_committed(read_request_address + 32'(16 * b))) fail($sformatf("read of %h before its row is committed", read_request_address + 32'(16 * b)));
          if (beat_error(read_request_address + 32'(16 * b))) seen_read_error[frame_tracked][n] = 1;
        end
        request_index++;
        if (request_index == 36) begin
          request_index = 0;
          request_job++;
        end
        item.address = read_request_address;
        item.beats = int'(read_request_beats);
        item.tag = read_request_tag;
        item.due = cycle + random_range(read_latency_min, read_latency_max);
        reads.push_back(item);
        requests_seen++;
      end
      read_request_ready <= (reads.size() < 15) && (random_range(1, 100) <= request_ready_percent);

      if (read_data_valid && !read_data_ready) fail("read data refused");
      read_data_valid <= 1'b0;
      if ((reads.size() > 0) && (reads[0].due <= cycle) && (random_range(1, 100) > data_gap_percent)) begin
        logic [31:0] address;
        address = reads[0].address + 32'(16 * read_beat);
        read_data_valid <= 1'b1;
        read_data <= dram_beat(address);
        read_data_error <= beat_error(address);
        read_data_tag <= reads[0].tag;
        read_data_last <= (read_beat == reads[0].beats - 1);
        beats_sent++;
        if (beat_error(address)) beat_errors_sent++;
        if (read_beat == reads[0].beats - 1) begin
          read_beat = 0;
          void'(reads.pop_front());
        end else begin
          read_beat++;
        end
      end
    end
  end

  // predictor stand-in
  typedef struct {
    int     column;
    int     row;
    longint due;
  } prediction_t;

  prediction_t predictions [$];
  int          prediction_column = 0;
  int          prediction_row = 0;
  int          prediction_latency = 20;

  always @(posedge clk) begin
    if (rst_n) begin
      if (predict_request_valid && predict_request_ready) begin
        prediction_t item;
        if ((int'(predict_request_column) == prediction_column) && (int'(predict_request_row) == prediction_row)) passed++; else fail($sformatf("prediction request (%0d,%0d) expected (%0d,%0d)", predict_request_column, predict_request_row, prediction_column, prediction_row));
        if ((predict_homography == frames[frame_tracked].homography) && (predict_w_minimum == frames[frame_tracked].w_minimum)) passed++; else fail("predictor copy is not the tracked frame's");
        item.column = int'(predict_request_column);
        item.row = int'(predict_request_row);
        item.due = cycle + (throughput ? prediction_latency : random_range(1, 40));
        predictions.push_back(item);
        prediction_column++;
        if (prediction_column == 80) begin
          prediction_column = 0;
          prediction_row = (prediction_row + 1) % 60;
        end
      end
      predict_request_ready <= throughput ? (predictions.size() < 2) : (random_range(1, 100) <= 60);
      if (!predict_response_valid || predict_response_ready) begin
        predict_response_valid <= 1'b0;
        if ((predictions.size() > 0) && (predictions[0].due <= cycle)) begin
          prediction_t item;
          int          d0x;
          int          d0y;
          bit          none;
          item = predictions.pop_front();
          predict(frame_tracked, item.column, item.row, d0x, d0y, none);
          predict_response_valid <= 1'b1;
          predict_d0x <= 16'(d0x);
          predict_d0y <= 16'(d0y);
          predict_none <= none;
        end
      end
    end
  end

  // per edge, in this order: fills, job acceptance, port b reads, done
  typedef struct {
    int frame;
    int n;
    int level;
    int start_dx;
    int start_dy;
  } active_t;

  typedef struct {
    longint      due;
    int          bank;
    logic [63:0] word;
    int          frame;
    int          n;
    int          address;
    int          w;
  } read_check_t;

  active_t     active [2][3];
  bit          active_valid [2][3];
  read_check_t read_checks [$];
  int          writes_since [2][3];
  int          jobs_accepted = 0;
  int          level0_accepted = 0;
  int          dones_seen = 0;
  int          fill_writes = 0;
  int          words_checked = 0;
  longint      edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++) begin
        for (int l = 0; l < 3; l++) begin
          writes_since[c][l] = 0;
          active_valid[c][l] = 0;
        end
      end
    end else begin
      logic [3:0]      written;
      logic [3:0][7:0] written_address;
      edges++;

      // fills, never into a context and level the core may read
      written = dut.bank_write_enable;
      written_address = dut.bank_write_address;
      for (int k = 0; k < 4; k++) begin
        if (written[k]) begin
          int c;
          int a;
          int level;
          c = int'(written_address[k][7]);
          a = int'(written_address[k][6:0]);
          level = (a < 96) ? a / 32 : (a - 96) / 10;
          if (!(((a < 96) && (a % 32 < 25)) || ((a >= 96) && (a < 126)))) fail($sformatf("fill of unused cache address %0d", a));
          if (active_valid[c][level]) fail($sformatf("fill of context %0d level %0d while the core reads it", c, level));
          writes_since[c][level]++;
          fill_writes++;
        end
      end

      // jobs against the plan, each after all 130 of its words were written
      if (dut.job_valid && dut.job_ready) begin
        int f;
        int n;
        int level;
        int c;
        bit ok;
        f = jobs_accepted;
        n = job_feature(f);
        level = job_level(f);
        c = n % 2;
        ok = (int'(dut.job_context) == c) && (int'(dut.job_level) == level)
          && (int'(dut.job_column) == n % 80) && (int'(dut.job_row) == n / 80)
          && (signed16(dut.job_start_dx) == start_x(frame_tracked, n, level))
          && (signed16(dut.job_start_dy) == start_y(frame_tracked, n, level))
          && ({dut.job_descriptor_valid, dut.job_exponent, dut.job_m_yy, dut.job_m_xy, dut.job_m_xx} == plan_descriptor[frame_tracked][n][level][60:0])
          && (dut.job_iter_max == frames[frame_tracked].iter_max) && (dut.job_epsilon == frames[frame_tracked].epsilon);
        if (ok) passed++;
        else fail($sformatf("frame %0d job %0d: context %0d level %0d (%0d,%0d) start (%0d,%0d) expected level %0d (%0d,%0d) start (%0d,%0d)",
                            frame_tracked, f, dut.job_context, dut.job_level, dut.job_column, dut.job_row,
                            signed16(dut.job_start_dx), signed16(dut.job_start_dy), level, n % 80, n / 80,
                            start_x(frame_tracked, n, level), start_y(frame_tracked, n, level)));
        if (writes_since[c][level] == TEMPLATE_WRITES + REGION_WRITES) passed++;
        else fail($sformatf("job on context %0d level %0d after %0d fills", c, level, writes_since[c][level]));
        writes_since[c][level] = 0;
        if (active_valid[c][level]) fail("job accepted on a context and level still in use");
        active_valid[c][level] = 1;
        active[c][level].frame = frame_tracked;
        active[c][level].n = n;
        active[c][level].level = level;
        active[c][level].start_dx = start_x(frame_tracked, n, level);
        active[c][level].start_dy = start_y(frame_tracked, n, level);
        jobs_accepted++;
        if (level == 0) level0_accepted++;
      end

      // port b: only words of an accepted job, compared two cycles later
      while ((read_checks.size() > 0) && (read_checks[0].due == edges)) begin
        read_check_t item;
        item = read_checks.pop_front();
        words_checked++;
        if (dut.bank_read_data[item.bank] !== item.word) begin
          fail($sformatf("frame %0d feature %0d cache address %0d word %0d: bank %0d read %h expected %h",
                         item.frame, item.n, item.address, item.w, item.bank, dut.bank_read_data[item.bank], item.word));
        end
      end
      for (int k = 0; k < 4; k++) begin
        if (dut.bank_read_enable[k]) begin
          int          c;
          int          a;
          int          level;
          int          r;
          int          w;
          read_check_t item;
          c = int'(dut.bank_read_address[k][7]);
          a = int'(dut.bank_read_address[k][6:0]);
          level = (a < 96) ? a / 32 : (a - 96) / 10;
          r = (a < 96) ? a % 32 : (a - 96) % 10;
          w = (k + 4 - 2 * (r % 2)) % 4;
          if (written[k] && (written_address[k] == dut.bank_read_address[k])) fail("read and fill of one word in one cycle");
          if ((a >= 126) || ((a < 96) && (r >= 25)) || ((a >= 96) && (w == 3))) begin
            fail($sformatf("read of cache address %0d bank %0d, which no fill writes", a, k));
          end else if (!active_valid[c][level]) begin
            fail($sformatf("read of context %0d level %0d outside its job", c, level));
          end else begin
            active_t job;
            job = active[c][level];
            item.due = edges + 2;
            item.bank = k;
            item.frame = job.frame;
            item.n = job.n;
            item.address = a;
            item.w = w;
            if (a < 96) begin
              item.word = region_word(frames[job.frame].prev_slot, level, job.n % 80, job.n / 80, job.start_dx, job.start_dy, r, w);
            end else begin
              item.word = template_word(frames[job.frame].slot, level, job.n % 80, job.n / 80, r, w);
            end
            read_checks.push_back(item);
          end
        end
      end

      // results, in job order
      if (dut.done_valid) begin
        int f;
        int n;
        int level;
        f = dones_seen;
        n = job_feature(f);
        level = job_level(f);
        if ((int'(dut.done_context) == n % 2) && (int'(dut.done_level) == level)) passed++;
        else fail($sformatf("done of context %0d level %0d, expected job %0d", dut.done_context, dut.done_level, f));
        if (!active_valid[n % 2][level]) fail("done without a job");
        active_valid[n % 2][level] = 0;
        seen_done[frame_tracked][n][level] = 1;
        seen_dx[frame_tracked][n][level] = signed16(dut.done_dx);
        seen_dy[frame_tracked][n][level] = signed16(dut.done_dy);
        seen_iterations[frame_tracked][n][level] = int'(dut.done_iterations);
        seen_clamp[frame_tracked][n][level] = dut.done_clamp;
        dones_seen++;
      end
    end
  end

  // fault for the bench's own test: one cycle of fill writes taken away
  int drop_fill = 0;
  bit dropped = 0;

  always @(negedge clk) begin
    if ((drop_fill != 0) && !dropped && (fill_writes >= drop_fill) && (dut.bank_write_enable != 4'b0000)) begin
      dropped = 1;
      force dut.bank_write_enable = 4'b0000;
      @(negedge clk);
      release dut.bank_write_enable;
    end
  end

  // records
  int     records = 0;
  int     records_frame = 0;
  longint record_cycle [$];
  int     record_errors = 0;
  int     record_outlying = 0;
  int     record_valid = 0;
  int     record_clamped = 0;
  int     record_none = 0;
  int     most_owed = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      feature_ready <= 1'b0;
    end else begin
      if (level0_accepted - records > most_owed) most_owed = level0_accepted - records;
      if (level0_accepted - records > 2) fail("more than two records owed");
      if (feature_valid && feature_ready) begin
        logic [63:0] expected;
        expected = expected_record(frame_tracked, records_frame);
        if (feature_data === expected) passed++; else fail($sformatf("frame %0d record %0d: %h expected %h", frame_tracked, records_frame, feature_data, expected));
        record_errors += int'(feature_data[58]);
        record_outlying += int'(feature_data[55]);
        record_valid += int'(feature_data[54]);
        record_clamped += int'(feature_data[56]);
        record_none += int'(feature_data[57]);
        record_cycle.push_back(cycle);
        records++;
        records_frame++;
        if (records_frame == FEATURES) begin
          records_frame = 0;
          frames_finished++;
          request_job = 0;
          request_index = 0;
          jobs_accepted = 0;
          dones_seen = 0;
          frame_tracked++;
        end
      end
      feature_ready <= (random_range(1, 100) > record_stall_percent);
    end
  end

  // core idle time while the frame is tracked
  int idle_cycles = 0;

  always @(negedge clk) begin
    if (rst_n && (jobs_accepted > 0) && (dones_seen < JOBS)
        && !(active_valid[0][0] || active_valid[0][1] || active_valid[0][2] || active_valid[1][0] || active_valid[1][1] || active_valid[1][2])) idle_cycles++;
  end

  // memory test through the eight wrappers
  task automatic bist_write_all(bit ones);
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      bist_write <= 1'b1;
      bist_write_ones <= ones;
      bist_address <= 8'(a);
    end
    @(negedge clk);
    bist_write <= 1'b0;
  endtask

  // the wrappers compare two cycles after the read
  task automatic bist_read_all(bit expect_ones);
    for (int a = 0; a < 258; a++) begin
      @(negedge clk);
      bist_read <= (a < 256);
      bist_address <= 8'(a);
      bist_check <= (a >= 2);
      bist_expect_ones <= expect_ones;
    end
    @(negedge clk);
    bist_read <= 1'b0;
    bist_check <= 1'b0;
    @(negedge clk);
  endtask

  task automatic memory_test();
    @(negedge clk);
    bist_enable <= 1'b1;
    bist_write_all(1'b1);
    bist_read_all(1'b1);
    if (bist_fail == 8'h00) passed++; else fail($sformatf("march ones: bist_fail %b", bist_fail));
    bist_write_all(1'b0);
    bist_read_all(1'b0);
    if (bist_fail == 8'h00) passed++; else fail($sformatf("march zeros: bist_fail %b", bist_fail));
    dut.u_bank2_high.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[17] = 32'h0000_0100;
    bist_read_all(1'b0);
    if (bist_fail == 8'b0010_0000) passed++; else fail($sformatf("fault in bank 2 high: bist_fail %b", bist_fail));
    @(negedge clk);
    bist_clear <= 1'b1;
    @(negedge clk);
    bist_clear <= 1'b0;
    bist_enable <= 1'b0;
    @(negedge clk);
    if (bist_fail == 8'h00) passed++; else fail("bist_clear");
  endtask

  // scenarios
  task automatic wait_records(int frame_end);
    while (frames_finished < frame_end) @(negedge clk);
  endtask

  task automatic run_random();
    frame_t frame_a;
    frame_t frame_b;
    frame_t frame_c;
    frame_t frame_skipped;
    frame_a = make_frame(0, 2, 5, 128);
    frame_b = make_frame(1, 0, 3, 40);
    frame_c = make_frame(2, 1, 1, 600);
    // a descriptor error in frame a's previous slot does not touch frame a
    descriptor_slot_error[2] <= 1'b1;
    set_progress(2, 480);
    set_progress(0, 0);
    set_progress(1, 0);
    start_frame(frame_a, 1);
    // slot 0 is built slowly at first so that row gating holds tracking back
    for (int rows = 1; rows <= 480; rows++) begin
      repeat (rows < 60 ? 3000 : 200) @(negedge clk);
      set_progress(0, rows);
    end
    @(negedge clk);
    start_frame(frame_b, 1);
    build_slot(1, 300);
    // the next slot is still read by frame a, so the builder discards that frame
    if (frames_finished != 0) fail("frame a ended before the discarded frame, which then tests nothing");
    frame_skipped = make_frame(2, 1, 2, 0);
    start_frame(frame_skipped, 0);
    repeat (4) @(negedge clk);
    if (frames_pushed == 2) passed++; else fail("discarded frame queued");
    while (slot_in_use[2]) @(negedge clk);
    // frame b, tracked from now on: a descriptor write error in its current slot
    frames[1].slot_error = 1;
    descriptor_slot_error[1] <= 1'b1;
    descriptor_slot_error[2] <= 1'b0;
    set_progress(2, 0);
    start_frame(frame_c, 1);
    build_slot(2, 200);
    wait_records(2);
    // frame c: a pyramid write error in its previous slot
    frames[2].slot_error = 1;
    pyramid_slot_error[1] <= 1'b1;
    wait_records(3);
  endtask

  task automatic run_throughput();
    frame_t frame_a;
    frame_a = make_frame(0, 2, 5, 128);
    frame_a.epsilon = 8'd0;
    set_progress(2, 480);
    set_progress(0, 480);
    start_frame(frame_a, 1);
    wait_records(1);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("drop_fill=%d", drop_fill)) drop_fill = 0;
    void'($urandom(seed));
    throughput = (test_name == "throughput");
    slot_base[0] = 20'h10000;
    slot_base[1] = 20'h2A0FF;
    slot_base[2] = 20'h0F3A1;
    for (int s = 0; s < 3; s++) generation[s] = 0;
    if (throughput) begin
      all_valid = 1;
      full_iterations = 1;
      error_rate = 0;
      if (!$value$plusargs("latency=%d", read_latency_min)) read_latency_min = 12;
      read_latency_max = read_latency_min;
      request_ready_percent = 100;
      data_gap_percent = 0;
      record_stall_percent = 0;
    end else begin
      all_valid = 0;
      full_iterations = 0;
      error_rate = 30;
      read_latency_min = 2;
      read_latency_max = 60;
      request_ready_percent = 70;
      data_gap_percent = 15;
      record_stall_percent = 40;
    end
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(negedge clk);
    memory_test();
    if (throughput) run_throughput();
    else run_random();
    repeat (20) @(negedge clk);

    if (words_checked > 0) passed++; else fail("no cache word was read");
    if (records == FEATURES * frames_pushed) passed++; else fail($sformatf("%0d records for %0d frames", records, frames_pushed));
    $display("test %s seed %0d: %0d frames, %0d records (valid %0d, outlying %0d, clamped %0d, no prediction %0d, error %0d)",
             test_name, seed, frames_pushed, records, record_valid, record_outlying, record_clamped, record_none, record_errors);
    $display("requests %0d, beats %0d (%0d with error), fill writes %0d, cache words checked %0d, most records owed %0d",
             requests_seen, beats_sent, beat_errors_sent, fill_writes, words_checked, most_owed);
    if (records > 200) begin
      longint span;
      span = record_cycle[FEATURES - 100] - record_cycle[100];
      $display("cycles per feature over records 100 to %0d: %0.2f, core idle %0d cycles", FEATURES - 100,
               real'(span) / real'(FEATURES - 200), idle_cycles);
      if (throughput) begin
        if (span <= longint'(420) * (FEATURES - 200)) passed++; else fail("throughput above 420 cycles a feature");
      end
    end
    $display("engine: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "engine unit test failed");
    $finish;
  end

endmodule
