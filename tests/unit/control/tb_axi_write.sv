`timescale 1ns/1ps

module tb_axi_write;

  localparam int RANDOM_REQUESTS = 300;
  localparam int FAST_REQUESTS = 40;
  localparam int TAIL_REQUESTS = 10;
  localparam int TOTAL_REQUESTS = RANDOM_REQUESTS + FAST_REQUESTS + TAIL_REQUESTS;
  localparam int MAX_BURSTS = 4 * TOTAL_REQUESTS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.255 clk = !clk;

  logic [1:0]        request_valid;
  logic [1:0]        request_ready;
  logic [1:0][31:0]  request_address;
  logic [1:0][5:0]   request_beats;
  logic [1:0][7:0]   request_tag;
  logic [1:0]        data_valid;
  logic [1:0]        data_ready;
  logic [1:0][127:0] data;
  logic [1:0]        done_valid;
  logic [7:0]        done_tag;
  logic              done_error;
  logic              event_write_error;

  logic [31:0]  awaddr;
  logic [7:0]   awlen;
  logic [2:0]   awsize;
  logic [1:0]   awburst;
  logic         awvalid;
  logic         awready;
  logic [127:0] wdata;
  logic [15:0]  wstrb;
  logic         wlast;
  logic         wvalid;
  logic         wready;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         bready;

  ofe_axi_write dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .request_valid     (request_valid),
    .request_ready     (request_ready),
    .request_address   (request_address),
    .request_beats     (request_beats),
    .request_tag       (request_tag),
    .data_valid        (data_valid),
    .data_ready        (data_ready),
    .data              (data),
    .done_valid        (done_valid),
    .done_tag          (done_tag),
    .done_error        (done_error),
    .event_write_error (event_write_error),
    .axi_wr_awaddr     (awaddr),
    .axi_wr_awlen      (awlen),
    .axi_wr_awsize     (awsize),
    .axi_wr_awburst    (awburst),
    .axi_wr_awvalid    (awvalid),
    .axi_wr_awready    (awready),
    .axi_wr_wdata      (wdata),
    .axi_wr_wstrb      (wstrb),
    .axi_wr_wlast      (wlast),
    .axi_wr_wvalid     (wvalid),
    .axi_wr_wready     (wready),
    .axi_wr_bresp      (bresp),
    .axi_wr_bvalid     (bvalid),
    .axi_wr_bready     (bready)
  );

  int passed = 0;
  int failed = 0;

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

  int seed = 1;

  function automatic int unsigned random_value();
    random_value = $unsigned($random(seed));
  endfunction

  function automatic logic [127:0] beat_data(input int client, input int request, input int beat);
    beat_data = {8'(client), 16'(request), 8'(beat), 32'(request * 7919 + beat * 104729 + client), 64'hA5A5_0000_0000_5A5A ^ 64'(request * 31 + beat)};
  endfunction

  // request plan
  logic [31:0] plan_address [2][TOTAL_REQUESTS];
  int          plan_beats [2][TOTAL_REQUESTS];
  int          planned [2];
  bit          fast;

  // acceptance order and expected bursts
  int          accepted [2];
  int          last_client = 1;
  int          burst_client [MAX_BURSTS];
  int          burst_request [MAX_BURSTS];
  int          burst_first_beat [MAX_BURSTS];
  int          burst_length [MAX_BURSTS];
  logic [31:0] burst_address [MAX_BURSTS];
  logic [1:0]  burst_response [MAX_BURSTS];
  int          request_first_burst [2][TOTAL_REQUESTS];
  int          request_burst_count [2][TOTAL_REQUESTS];
  int          bursts_expected = 0;

  int          aw_count = 0;
  int          w_burst = 0;
  int          w_beat = 0;
  int          b_count = 0;
  int          done_count [2];
  int          error_responses = 0;
  int          error_events = 0;
  int          outstanding_max = 0;
  int          crossings = 0;

  int          cycle = 0;
  int          stall_percent = 30;
  int          response_delay = 0;

  // clients
  int          client_request [2];
  int          client_data_request [2];
  int          client_data_beat [2];

  for (genvar client = 0; client < 2; client++) begin : driver
    always @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        request_valid[client] <= 1'b0;
        request_address[client] <= '0;
        request_beats[client] <= '0;
        request_tag[client] <= '0;
        data_valid[client] <= 1'b0;
        data[client] <= '0;
        client_request[client] = 0;
        client_data_request[client] = 0;
        client_data_beat[client] = 0;
      end else begin
        if (request_valid[client] && request_ready[client]) begin
          client_request[client]++;
          request_valid[client] <= 1'b0;
        end
        if (data_valid[client] && data_ready[client]) begin
          client_data_beat[client]++;
          if (client_data_beat[client] == plan_beats[client][client_data_request[client]]) begin
            client_data_request[client]++;
            client_data_beat[client] = 0;
          end
        end
        if ((!request_valid[client] || request_ready[client]) && (client_request[client] < planned[client])
            && (fast || (random_value() % 100 >= 40))) begin
          request_valid[client] <= 1'b1;
          request_address[client] <= plan_address[client][client_request[client]];
          request_beats[client] <= 6'(plan_beats[client][client_request[client]]);
          request_tag[client] <= 8'(client_request[client]);
        end else if (request_ready[client]) begin
          request_valid[client] <= 1'b0;
        end
        if (client_data_request[client] < client_request[client] && (fast || (random_value() % 100 >= 20))) begin
          data_valid[client] <= 1'b1;
          data[client] <= beat_data(client, client_data_request[client], client_data_beat[client]);
        end else begin
          data_valid[client] <= 1'b0;
        end
      end
    end
  end

  // acceptance monitor builds the expected bursts
  always @(posedge clk) begin
    if (rst_n) begin
      check(!(request_ready[0] && request_ready[1]), "both request_ready high");
      for (int client = 0; client < 2; client++) begin
        if (request_valid[client] && request_ready[client]) begin
          automatic int request = accepted[client];
          automatic logic [31:0] address = request_address[client];
          automatic int beats = request_beats[client];
          automatic int room = (4096 - address[11:0]) / 16;
          check(address == plan_address[client][request], "request address");
          request_first_burst[client][request] = bursts_expected;
          request_burst_count[client][request] = (beats > room) ? 2 : 1;
          if (beats > room) begin
            crossings++;
          end
          for (int part = 0; part < request_burst_count[client][request]; part++) begin
            burst_client[bursts_expected] = client;
            burst_request[bursts_expected] = request;
            burst_first_beat[bursts_expected] = (part == 0) ? 0 : room;
            burst_length[bursts_expected] = (beats > room) ? ((part == 0) ? room : beats - room) : beats;
            burst_address[bursts_expected] = (part == 0) ? address : {address[31:12] + 20'd1, 12'h000};
            bursts_expected++;
          end
          if (request_valid[0] && request_valid[1]) begin
            check(client != last_client, "round robin skipped the other client");
          end
          last_client = client;
          accepted[client]++;
        end
      end
    end
  end

  // memory side
  int         w_done_count = 0;
  int         w_done_cycle [MAX_BURSTS];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
      bresp <= 2'b00;
    end else begin
      if (awvalid && awready) begin
        check(aw_count < bursts_expected, "burst without request");
        check(awaddr == burst_address[aw_count], $sformatf("awaddr %h expected %h", awaddr, burst_address[aw_count]));
        check(awlen == 8'(burst_length[aw_count] - 1), $sformatf("awlen %0d expected %0d", awlen, burst_length[aw_count] - 1));
        check(awsize == 3'd4 && awburst == 2'd1, "awsize and awburst");
        check(awlen <= 8'd39, "awlen above 39");
        check((awaddr[11:0] + (awlen + 1) * 16) <= 4096, "burst crosses 4 KB");
        check(awaddr[3:0] == 4'h0, "awaddr alignment");
        aw_count++;
      end
      if (wvalid && wready) begin
        check(w_burst < bursts_expected, "beat without request");
        check(wdata == beat_data(burst_client[w_burst], burst_request[w_burst], burst_first_beat[w_burst] + w_beat),
              $sformatf("wdata of burst %0d beat %0d", w_burst, w_beat));
        check(wstrb == 16'hFFFF, "wstrb");
        check(wlast == (w_beat == burst_length[w_burst] - 1), $sformatf("wlast of burst %0d beat %0d", w_burst, w_beat));
        if (w_beat == burst_length[w_burst] - 1) begin
          w_burst++;
          w_beat = 0;
          w_done_cycle[w_done_count] = cycle;
          w_done_count++;
        end else begin
          w_beat++;
        end
      end
      if (bvalid && bready) begin
        burst_response[b_count] = bresp;
        if (bresp != 2'b00) begin
          error_responses++;
        end
        b_count++;
        bvalid <= 1'b0;
      end
      if (aw_count - b_count > outstanding_max) begin
        outstanding_max = aw_count - b_count;
      end
      awready <= (stall_percent == 0) || (random_value() % 100 >= stall_percent);
      wready <= (stall_percent == 0) || (random_value() % 100 >= stall_percent);
      if (!bvalid && b_count < aw_count && b_count < w_done_count
          && cycle >= w_done_cycle[b_count] + response_delay
          && ((stall_percent == 0) || (random_value() % 100 >= stall_percent))) begin
        bvalid <= 1'b1;
        case (random_value() % 16)
          0: bresp <= 2'b10;
          1: bresp <= 2'b11;
          default: bresp <= 2'b00;
        endcase
      end
    end
  end

  // completion monitor
  always @(posedge clk) begin
    if (rst_n) begin
      if (event_write_error) begin
        error_events++;
      end
      check(done_valid != 2'b11, "both done_valid high");
      for (int client = 0; client < 2; client++) begin
        if (done_valid[client]) begin
          automatic int request = done_count[client];
          automatic int first = request_first_burst[client][request];
          automatic bit error = 1'b0;
          check(request < accepted[client], "done before acceptance");
          for (int part = 0; part < request_burst_count[client][request]; part++) begin
            check(first + part < b_count, "done before its responses");
            error = error | (burst_response[first + part] != 2'b00);
          end
          check(done_tag == 8'(request), $sformatf("client %0d done_tag %0d expected %0d", client, done_tag, request));
          check(done_error == error, $sformatf("client %0d request %0d done_error %0d expected %0d", client, request, done_error, error));
          done_count[client]++;
        end
      end
    end
  end

  // reset checks
  task automatic check_quiet(input string when);
    check(!awvalid && !wvalid && !bready && data_ready == 2'b00 && done_valid == 2'b00,
          {"valid or ready high ", when});
  endtask

  int fast_first_cycle;
  int fast_last_cycle;
  int fast_beats;

  always @(posedge clk) begin
    cycle++;
    if (fast && wvalid && wready) begin
      if (fast_beats == 0) begin
        fast_first_cycle = cycle;
      end
      fast_last_cycle = cycle;
      fast_beats++;
    end
  end

  initial begin
    // first request of client 0: 40 beats at 0xFB0, split 5 + 35
    for (int client = 0; client < 2; client++) begin
      for (int request = 0; request < TOTAL_REQUESTS; request++) begin
        automatic logic [31:0] base = 32'h1000_0000 * (client + 1) + 32'h1000 * request;
        automatic int beats = 1 + random_value() % 40;
        automatic logic [11:0] offset = 12'(random_value() % 256) << 4;
        if (random_value() % 3 == 0) begin
          offset = 12'(4096 - 16 * (1 + random_value() % 8));
        end
        if (request >= RANDOM_REQUESTS) begin
          beats = (client == 0) ? 40 : 10;
          offset = 12'h000;
        end
        plan_address[client][request] = base + 32'(offset);
        plan_beats[client][request] = beats;
      end
      planned[client] = 0;
      accepted[client] = 0;
      done_count[client] = 0;
    end
    plan_address[0][0] = 32'h0000_0FB0;
    plan_beats[0][0] = 40;
    fast = 1'b0;
    fast_beats = 0;

    repeat (3) @(posedge clk);
    #1;
    check_quiet("in reset");
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // random stalls everywhere
    planned[0] = RANDOM_REQUESTS;
    planned[1] = RANDOM_REQUESTS;
    response_delay = 0;
    for (int waited = 0; waited < 200000 && !(done_count[0] == RANDOM_REQUESTS && done_count[1] == RANDOM_REQUESTS); waited++) begin
      @(posedge clk);
    end
    check(done_count[0] == RANDOM_REQUESTS && done_count[1] == RANDOM_REQUESTS,
          $sformatf("random phase finished %0d and %0d", done_count[0], done_count[1]));
    check(crossings > 50, $sformatf("4 KB crossings %0d", crossings));
    check(request_burst_count[0][0] == 2 && burst_length[request_first_burst[0][0]] == 5
          && burst_length[request_first_burst[0][0] + 1] == 35, "0xFB0 split 5 + 35");
    check(error_events == error_responses && error_responses > 10,
          $sformatf("event_write_error %0d responses %0d", error_events, error_responses));
    $display("random phase: %0d bursts, %0d crossings, %0d error responses, up to %0d bursts outstanding",
             aw_count, crossings, error_responses, outstanding_max);

    // no stalls from memory and slow responses: sustained beats with many bursts outstanding
    outstanding_max = 0;
    repeat (20) @(posedge clk);
    stall_percent = 0;
    response_delay = 150;
    fast = 1'b1;
    planned[0] = TOTAL_REQUESTS - TAIL_REQUESTS;
    planned[1] = TOTAL_REQUESTS - TAIL_REQUESTS;
    for (int waited = 0; waited < 100000 && !(done_count[0] == planned[0] && done_count[1] == planned[1]); waited++) begin
      @(posedge clk);
    end
    check(done_count[0] == planned[0] && done_count[1] == planned[1], "fast phase finished");
    check(outstanding_max >= 5, $sformatf("bursts outstanding %0d", outstanding_max));
    $display("fast phase: %0d beats in %0d cycles, up to %0d bursts outstanding",
             fast_beats, fast_last_cycle - fast_first_cycle + 1, outstanding_max);
    check(fast_beats == FAST_REQUESTS * 50, "fast phase beat count");
    check((fast_last_cycle - fast_first_cycle + 1) * 100 <= fast_beats * 105,
          "write port below 95% of a beat a cycle");

    // reset during traffic
    stall_percent = 30;
    planned[0] = TOTAL_REQUESTS;
    planned[1] = TOTAL_REQUESTS;
    repeat (10) @(posedge clk);
    check(awvalid || wvalid, "traffic before reset");
    #1;
    rst_n = 1'b0;
    #1;
    check_quiet("after reset assertion");

    $display("tb_axi_write: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_axi_write failed");
    end
    $finish;
  end

endmodule
