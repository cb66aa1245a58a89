`timescale 1ns/1ps

module ofe_cluster_tb;

  localparam int MAX_RECORDS = 32768;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        feature_valid = 1'b0;
  logic        feature_ready;
  logic [63:0] feature_data = '0;
  logic        record_valid;
  logic        record_ready = 1'b0;
  logic [63:0] record_data;
  logic        record_last;
  logic        event_box_overflow;
  logic        event_frame_done;
  logic [15:0] frames_tracked;

  ofe_cluster dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .feature_valid      (feature_valid),
    .feature_ready      (feature_ready),
    .feature_data       (feature_data),
    .record_valid       (record_valid),
    .record_ready       (record_ready),
    .record_data        (record_data),
    .record_last        (record_last),
    .event_box_overflow (event_box_overflow),
    .event_frame_done   (event_frame_done),
    .frames_tracked     (frames_tracked)
  );

  always #4.255 clk = !clk;

  logic [64:0] stimulus [MAX_RECORDS];
  logic [64:0] expected [MAX_RECORDS];
  logic [31:0] counts [5];
  int          stimulus_count;
  int          expected_count;
  int          received = 0;
  int          errors = 0;
  int          overflow_pulses = 0;
  int          done_pulses = 0;
  int          valid_percent = 100;
  int          ready_percent = 100;
  int          seed = 1;
  longint      cycles = 0;
  longint      busy_cycles = 0;
  string       folder;

  logic        record_stalled = 1'b0;
  logic [64:0] stalled_record;

  // records out, with random back-pressure
  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (rst_n && record_stalled && (!record_valid || {record_last, record_data} !== stalled_record)) begin
      $display("FAIL: a held record changed before it was taken");
      errors++;
    end
    record_stalled <= rst_n && record_valid && !record_ready;
    stalled_record <= {record_last, record_data};
    if (rst_n && record_valid && record_ready) begin
      if (received >= expected_count) begin
        $display("FAIL: record %0d beyond the %0d expected: %016x", received, expected_count, record_data);
        errors++;
      end else if ({record_last, record_data} !== expected[received]) begin
        if (errors < 20) begin
          $display("FAIL: record %0d is %0d %016x, expected %0d %016x", received, record_last, record_data, expected[received][64], expected[received][63:0]);
        end
        errors++;
      end
      received++;
    end
    if (rst_n && event_box_overflow) begin
      overflow_pulses++;
    end
    if (rst_n && event_frame_done) begin
      done_pulses++;
    end
    record_ready <= ($urandom_range(99) < ready_percent);
  end

  always @(posedge clk) begin
    if (cycles > 64 * longint'(MAX_RECORDS) + 400000) begin
      $display("TEST FAIL: watchdog after %0d cycles, %0d records out", cycles, received);
      $finish;
    end
  end

  task automatic drain(input int outputs);
    int waited;
    waited = 0;
    while (received < outputs && waited < 100000) begin
      @(posedge clk);
      waited++;
    end
    if (received < outputs) begin
      $display("FAIL: only %0d of %0d records came out", received, outputs);
      errors++;
    end
    repeat (5) @(posedge clk);
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    if (record_valid) begin
      $display("FAIL: record_valid high in reset");
      errors++;
    end
    rst_n = 1'b1;
    @(negedge clk);
    if (frames_tracked != 0) begin
      $display("FAIL: frames_tracked %0d after reset", frames_tracked);
      errors++;
    end
  endtask

  // passed-on feature records in front of each reset, counted from the expected stream
  function automatic int outputs_before(input int record);
    int outputs;
    int fed;
    outputs = 0;
    fed = 0;
    while (fed < record) begin
      if (expected[outputs][63:62] == 2'b00) begin
        fed++;
      end
      outputs++;
    end
    return outputs;
  endfunction

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $display("FAIL: no +case=folder");
      $fatal(1);
    end
    void'($value$plusargs("valid=%d", valid_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $readmemh({folder, "/counts.hex"}, counts);
    stimulus_count = counts[0];
    expected_count = counts[1];
    if (stimulus_count == 0 || expected_count == 0 || stimulus_count > MAX_RECORDS || expected_count > MAX_RECORDS) begin
      $display("FAIL: case %s has %0d records in and %0d out", folder, stimulus_count, expected_count);
      $fatal(1);
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus, 0, stimulus_count - 1);
    $readmemh({folder, "/expected.hex"}, expected, 0, expected_count - 1);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int record = 0; record < stimulus_count; record++) begin
      if (stimulus[record][64]) begin
        drain(outputs_before(record));
        core_reset();
      end
      while ($urandom_range(99) >= valid_percent) begin
        @(negedge clk);
      end
      feature_valid = 1'b1;
      feature_data = stimulus[record][63:0];
      // feature_ready comes from flops, so its value at the falling edge decides the next rising one
      while (!feature_ready) begin
        busy_cycles++;
        @(negedge clk);
      end
      @(negedge clk);
      feature_valid = 1'b0;
      feature_data = {$urandom, $urandom};
    end

    drain(expected_count);
    repeat (20) @(posedge clk);

    if (received != expected_count) begin
      $display("FAIL: %0d records out, %0d expected", received, expected_count);
      errors++;
    end
    if (overflow_pulses != counts[2]) begin
      $display("FAIL: %0d box overflow events, %0d expected", overflow_pulses, counts[2]);
      errors++;
    end
    if (done_pulses != counts[3]) begin
      $display("FAIL: %0d frame done events, %0d expected", done_pulses, counts[3]);
      errors++;
    end
    if (frames_tracked != counts[4][15:0]) begin
      $display("FAIL: frames_tracked %0d, expected %0d", frames_tracked, counts[4]);
      errors++;
    end
    $display("%s: %0d records in, %0d out, %0d overflow events, %0d frames, %0d cycles, %0d cycles held off",
             folder, stimulus_count, received, overflow_pulses, done_pulses, cycles, busy_cycles);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
