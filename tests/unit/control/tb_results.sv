`timescale 1ns/1ps

module tb_results;

  localparam int RECORDS = 20000;
  localparam int FAST_RECORDS = 2000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.255 clk = !clk;

  logic        record_valid;
  logic        record_ready;
  logic [63:0] record_data;
  logic        record_last;
  logic [63:0] res_tdata;
  logic        res_tvalid;
  logic        res_tready;
  logic        res_tlast;

  ofe_results dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .record_valid (record_valid),
    .record_ready (record_ready),
    .record_data  (record_data),
    .record_last  (record_last),
    .res_tdata    (res_tdata),
    .res_tvalid   (res_tvalid),
    .res_tready   (res_tready),
    .res_tlast    (res_tlast)
  );

  int passed = 0;
  int failed = 0;
  int seed = 3;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %0t: %s", $time, message);
      end
    end
  endtask

  function automatic int unsigned random_value();
    random_value = $unsigned($random(seed));
  endfunction

  function automatic logic [63:0] record_of(input int index);
    record_of = {32'(index), 32'(index) * 32'd2246822519};
  endfunction

  int sent = 0;
  int received = 0;
  int planned = 0;
  int source_gap_percent = 30;
  int sink_stall_percent = 30;
  bit held_valid = 1'b0;
  logic [64:0] held_beat;

  // record source
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_data <= '0;
      record_last <= 1'b0;
    end else begin
      if (record_valid && record_ready) begin
        sent++;
      end
      if ((!record_valid || record_ready) && sent < planned && (random_value() % 100 >= source_gap_percent)) begin
        record_valid <= 1'b1;
        record_data <= record_of(sent);
        record_last <= sent % 97 == 96;
      end else if (record_ready) begin
        record_valid <= 1'b0;
      end
    end
  end

  // stream sink
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_tready <= 1'b0;
    end else begin
      if (held_valid) begin
        check(res_tvalid && {res_tlast, res_tdata} == held_beat, "beat changed before acceptance");
      end
      if (res_tvalid && res_tready) begin
        check(res_tdata == record_of(received), $sformatf("record %0d", received));
        check(res_tlast == (received % 97 == 96), $sformatf("res_tlast of record %0d", received));
        received++;
      end
      held_valid = res_tvalid && !res_tready;
      held_beat = {res_tlast, res_tdata};
      res_tready <= random_value() % 100 >= sink_stall_percent;
    end
  end

  int window_beats = 0;

  always @(posedge clk) begin
    if (res_tvalid && res_tready) begin
      window_beats++;
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    #1;
    check(!res_tvalid, "res_tvalid high in reset");
    rst_n = 1'b1;

    planned = RECORDS;
    for (int waited = 0; waited < 200000 && received != RECORDS; waited++) begin
      @(posedge clk);
    end
    check(received == RECORDS && sent == RECORDS, $sformatf("%0d of %0d records", received, RECORDS));

    // no gaps and no back-pressure: a record a cycle
    source_gap_percent = 0;
    sink_stall_percent = 0;
    repeat (5) @(posedge clk);
    window_beats = 0;
    planned = RECORDS + FAST_RECORDS;
    repeat (FAST_RECORDS) @(posedge clk);
    check(window_beats >= FAST_RECORDS - 4, $sformatf("%0d records in %0d cycles", window_beats, FAST_RECORDS));
    $display("streaming: %0d records in %0d cycles", window_beats, FAST_RECORDS);

    // reset with a record waiting
    planned = RECORDS + FAST_RECORDS + 10;
    sink_stall_percent = 100;
    repeat (12) @(posedge clk);
    check(res_tvalid, "record waiting before reset");
    #1;
    rst_n = 1'b0;
    #1;
    check(!res_tvalid, "res_tvalid high after reset assertion");

    $display("tb_results: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_results failed");
    end
    $finish;
  end

endmodule
