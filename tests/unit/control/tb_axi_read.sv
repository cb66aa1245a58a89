`timescale 1ns/1ps

module tb_axi_read;

  localparam int RANDOM_REQUESTS = 2000;
  localparam int SINGLE_REQUESTS = 400;
  localparam int BURST_REQUESTS = 400;
  localparam int DEEP_REQUESTS = 100;
  localparam int TAIL_REQUESTS = 50;
  localparam int TOTAL_REQUESTS = RANDOM_REQUESTS + SINGLE_REQUESTS + BURST_REQUESTS + DEEP_REQUESTS + TAIL_REQUESTS;
  localparam int MAX_BURSTS = 2 * TOTAL_REQUESTS;
  localparam int MAX_BEATS = 4 * TOTAL_REQUESTS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.255 clk = !clk;

  logic         request_valid;
  logic         request_ready;
  logic [31:0]  request_address;
  logic [2:0]   request_beats;
  logic [15:0]  request_tag;
  logic         data_valid;
  logic         data_ready;
  logic [127:0] data;
  logic         data_last;
  logic         data_error;
  logic [15:0]  data_tag;
  logic         event_read_error;

  logic [31:0]  araddr;
  logic [7:0]   arlen;
  logic [2:0]   arsize;
  logic [1:0]   arburst;
  logic         arvalid;
  logic         arready;
  logic [127:0] rdata;
  logic [1:0]   rresp;
  logic         rlast;
  logic         rvalid;
  logic         rready;

  ofe_axi_read dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .request_valid    (request_valid),
    .request_ready    (request_ready),
    .request_address  (request_address),
    .request_beats    (request_beats),
    .request_tag      (request_tag),
    .data_valid       (data_valid),
    .data_ready       (data_ready),
    .data             (data),
    .data_last        (data_last),
    .data_error       (data_error),
    .data_tag         (data_tag),
    .event_read_error (event_read_error),
    .axi_rd_araddr    (araddr),
    .axi_rd_arlen     (arlen),
    .axi_rd_arsize    (arsize),
    .axi_rd_arburst   (arburst),
    .axi_rd_arvalid   (arvalid),
    .axi_rd_arready   (arready),
    .axi_rd_rdata     (rdata),
    .axi_rd_rresp     (rresp),
    .axi_rd_rlast     (rlast),
    .axi_rd_rvalid    (rvalid),
    .axi_rd_rready    (rready)
  );

  int passed = 0;
  int failed = 0;
  int seed = 7;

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

  function automatic logic [127:0] memory_word(input logic [31:0] address);
    memory_word = {address, ~address, address ^ 32'h1357_9BDF, address * 32'd2654435761};
  endfunction

  // request plan
  logic [31:0] plan_address [TOTAL_REQUESTS];
  int          plan_beats [TOTAL_REQUESTS];
  logic [15:0] plan_tag [TOTAL_REQUESTS];
  int          planned = 0;

  // expected bursts, in acceptance order
  logic [31:0] burst_address [MAX_BURSTS];
  int          burst_length [MAX_BURSTS];
  int          burst_cycle [MAX_BURSTS];
  int          bursts_expected = 0;
  logic [1:0]  beat_response [MAX_BEATS];
  int          beats_sent = 0;
  int          crossings = 0;

  int          cycle = 0;
  int          accepted = 0;
  int          completed = 0;
  int          ar_count = 0;
  int          outstanding_max = 0;
  int          error_beats = 0;
  int          error_events = 0;

  int          request_gap_percent = 40;
  int          data_stall_percent = 30;
  int          address_stall_percent = 30;
  int          response_stall_percent = 30;
  int          response_latency = 0;

  always @(posedge clk) begin
    cycle++;
  end

  // client request side
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_address <= '0;
      request_beats <= '0;
      request_tag <= '0;
    end else begin
      if (request_valid && request_ready) begin
        automatic int room = (4096 - request_address[11:0]) / 16;
        automatic int beats = request_beats;
        for (int part = 0; part < ((beats > room) ? 2 : 1); part++) begin
          burst_address[bursts_expected] = (part == 0) ? request_address : {request_address[31:12] + 20'd1, 12'h000};
          burst_length[bursts_expected] = (beats > room) ? ((part == 0) ? room : beats - room) : beats;
          bursts_expected++;
        end
        if (beats > room) begin
          crossings++;
        end
        accepted++;
      end
      if ((!request_valid || request_ready) && accepted < planned && (random_value() % 100 >= request_gap_percent)) begin
        request_valid <= 1'b1;
        request_address <= plan_address[accepted];
        request_beats <= 3'(plan_beats[accepted]);
        request_tag <= plan_tag[accepted];
      end else if (request_ready) begin
        request_valid <= 1'b0;
      end
    end
  end

  // client data side
  int beat_index = 0;
  int request_beat = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_ready <= 1'b0;
    end else begin
      if (data_valid && data_ready) begin
        automatic logic [31:0] address = plan_address[completed] + 32'(16 * request_beat);
        automatic bit last = request_beat == plan_beats[completed] - 1;
        check(data == memory_word(address), $sformatf("data of request %0d beat %0d", completed, request_beat));
        check(data_tag == plan_tag[completed], $sformatf("data_tag %h expected %h", data_tag, plan_tag[completed]));
        check(data_last == last, $sformatf("data_last of request %0d beat %0d", completed, request_beat));
        check(data_error == (beat_response[beat_index] != 2'b00), $sformatf("data_error of beat %0d", beat_index));
        beat_index++;
        if (last) begin
          completed++;
          request_beat = 0;
        end else begin
          request_beat++;
        end
      end
      data_ready <= random_value() % 100 >= data_stall_percent;
    end
  end

  // memory side
  int r_burst = 0;
  int r_beat = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arready <= 1'b0;
      rvalid <= 1'b0;
      rdata <= '0;
      rresp <= '0;
      rlast <= 1'b0;
    end else begin
      if (arvalid && arready) begin
        check(ar_count < bursts_expected, "burst without request");
        check(araddr == burst_address[ar_count], $sformatf("araddr %h expected %h", araddr, burst_address[ar_count]));
        check(arlen == 8'(burst_length[ar_count] - 1), $sformatf("arlen %0d expected %0d", arlen, burst_length[ar_count] - 1));
        check(arsize == 3'd4 && arburst == 2'd1, "arsize and arburst");
        check(arlen <= 8'd3, "arlen above 3");
        check((araddr[11:0] + (arlen + 1) * 16) <= 4096, "burst crosses 4 KB");
        burst_cycle[ar_count] = cycle;
        ar_count++;
      end
      if (accepted - completed > outstanding_max) begin
        outstanding_max = accepted - completed;
      end
      arready <= random_value() % 100 >= address_stall_percent;
      if (rvalid && rready) begin
        beat_response[beats_sent] = rresp;
        if (rresp != 2'b00) begin
          error_beats++;
        end
        beats_sent++;
        if (r_beat == burst_length[r_burst] - 1) begin
          r_burst++;
          r_beat = 0;
        end else begin
          r_beat++;
        end
      end
      if (!rvalid || rready) begin
        if (r_burst < ar_count && cycle >= burst_cycle[r_burst] + response_latency
            && (random_value() % 100 >= response_stall_percent)) begin
          rvalid <= 1'b1;
          rdata <= memory_word(burst_address[r_burst] + 32'(16 * r_beat));
          rlast <= r_beat == burst_length[r_burst] - 1;
          case (random_value() % 16)
            0: rresp <= 2'b10;
            1: rresp <= 2'b11;
            default: rresp <= 2'b00;
          endcase
        end else begin
          rvalid <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && event_read_error) begin
      error_events++;
    end
  end

  // throughput windows
  int window_ars;
  int window_beats;

  always @(posedge clk) begin
    if (arvalid && arready) begin
      window_ars++;
    end
    if (data_valid && data_ready) begin
      window_beats++;
    end
  end

  task automatic run_until(input int count, input int limit);
    planned = count;
    for (int waited = 0; waited < limit && completed != count; waited++) begin
      @(posedge clk);
    end
    check(completed == count, $sformatf("%0d of %0d requests completed", completed, count));
  endtask

  task automatic check_quiet(input string when);
    check(!arvalid && !rready && !data_valid, {"valid or ready high ", when});
  endtask

  initial begin
    for (int request = 0; request < TOTAL_REQUESTS; request++) begin
      automatic logic [31:0] base = 32'h2000_0000 + 32'h1000 * request;
      automatic int beats = 1 + random_value() % 4;
      automatic logic [11:0] offset = 12'(random_value() % 256) << 4;
      if (random_value() % 3 == 0) begin
        offset = 12'(4096 - 16 * (1 + random_value() % 3));
      end
      if (request >= RANDOM_REQUESTS) begin
        offset = 12'h000;
        beats = (request < RANDOM_REQUESTS + SINGLE_REQUESTS) ? 1 : 4;
      end
      plan_address[request] = base + 32'(offset);
      plan_beats[request] = beats;
      plan_tag[request] = 16'(random_value());
    end

    repeat (3) @(posedge clk);
    #1;
    check_quiet("in reset");
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // random stalls everywhere
    run_until(RANDOM_REQUESTS, 100000);
    check(crossings > 200, $sformatf("4 KB crossings %0d", crossings));
    check(error_events == error_beats && error_beats > 100, $sformatf("event_read_error %0d beats %0d", error_events, error_beats));
    $display("random phase: %0d bursts, %0d crossings, %0d error beats", ar_count, crossings, error_beats);

    // single-beat requests without stalls: one AR a cycle
    request_gap_percent = 0;
    data_stall_percent = 0;
    address_stall_percent = 0;
    response_stall_percent = 0;
    repeat (20) @(posedge clk);
    window_ars = 0;
    planned = RANDOM_REQUESTS + SINGLE_REQUESTS;
    repeat (300) @(posedge clk);
    check(window_ars >= 295, $sformatf("%0d ARs in 300 cycles", window_ars));
    $display("single beats: %0d ARs in 300 cycles", window_ars);
    run_until(RANDOM_REQUESTS + SINGLE_REQUESTS, 10000);

    // four-beat requests without stalls: one beat a cycle
    repeat (20) @(posedge clk);
    window_beats = 0;
    planned = RANDOM_REQUESTS + SINGLE_REQUESTS + BURST_REQUESTS;
    repeat (1000) @(posedge clk);
    check(window_beats >= 990, $sformatf("%0d beats in 1000 cycles", window_beats));
    $display("four beats: %0d beats in 1000 cycles", window_beats);
    run_until(RANDOM_REQUESTS + SINGLE_REQUESTS + BURST_REQUESTS, 10000);

    // long latency: requests outstanding
    repeat (20) @(posedge clk);
    response_latency = 200;
    outstanding_max = 0;
    run_until(TOTAL_REQUESTS - TAIL_REQUESTS, 100000);
    check(outstanding_max >= 16, $sformatf("%0d requests outstanding", outstanding_max));
    $display("latency 200: up to %0d requests outstanding", outstanding_max);
    check(beat_index == beats_sent, "every beat delivered");

    // reset during traffic
    response_latency = 0;
    request_gap_percent = 0;
    planned = TOTAL_REQUESTS;
    repeat (10) @(posedge clk);
    check(arvalid || rvalid || data_valid, "traffic before reset");
    #1;
    rst_n = 1'b0;
    #1;
    check_quiet("after reset assertion");

    $display("tb_axi_read: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_axi_read failed");
    end
    $finish;
  end

endmodule
