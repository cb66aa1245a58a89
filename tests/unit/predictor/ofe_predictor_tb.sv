`timescale 1ns/1ps

module ofe_predictor_tb;

  localparam int MAX_REQUESTS = 32768;
  localparam int LATENCY_LIMIT = 150;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             request_valid = 1'b0;
  logic             request_ready;
  logic [6:0]       request_column = '0;
  logic [5:0]       request_row = '0;
  logic [8:0][31:0] homography = '0;
  logic [31:0]      w_minimum = '0;
  logic             response_valid;
  logic             response_ready = 1'b0;
  logic [15:0]      d0x;
  logic [15:0]      d0y;
  logic             none;

  ofe_predictor dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .request_valid  (request_valid),
    .request_ready  (request_ready),
    .request_column (request_column),
    .request_row    (request_row),
    .homography     (homography),
    .w_minimum      (w_minimum),
    .response_valid (response_valid),
    .response_ready (response_ready),
    .d0x            (d0x),
    .d0y            (d0y),
    .none           (none)
  );

  always #4.255 clk = !clk;

  logic [343:0] stimulus [MAX_REQUESTS];
  logic [32:0]  expected [MAX_REQUESTS];
  logic [31:0]  count [1];
  longint       accepted_at [MAX_REQUESTS];
  int           request_count;
  int           accepted = 0;
  int           received = 0;
  int           errors = 0;
  int           valid_percent = 100;
  int           ready_percent = 100;
  int           seed = 1;
  int           latency_worst = 0;
  longint       latency_total = 0;
  longint       cycles = 0;
  string        folder;

  logic         response_stalled = 1'b0;
  logic [32:0]  stalled_response;

  // requests taken, responses checked in order under random back-pressure
  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (rst_n && request_valid && request_ready) begin
      accepted_at[accepted] = cycles;
      accepted++;
    end
    if (rst_n && response_stalled && (!response_valid || {none, d0y, d0x} !== stalled_response)) begin
      $display("FAIL: a held response changed before it was taken");
      errors++;
    end
    if (rst_n && response_valid && !response_stalled && received < accepted) begin
      latency_worst = (cycles - accepted_at[received] > latency_worst) ? int'(cycles - accepted_at[received]) : latency_worst;
      latency_total += cycles - accepted_at[received];
    end
    response_stalled <= rst_n && response_valid && !response_ready;
    stalled_response <= {none, d0y, d0x};
    if (rst_n && response_valid && response_ready) begin
      if (received >= accepted) begin
        $display("FAIL: response %0d without a request", received);
        errors++;
      end else if ({none, d0y, d0x} !== expected[received]) begin
        if (errors < 20) begin
          $display("FAIL: request %0d (i %0d, j %0d, w_minimum %08x, h %072x) gave none %0d d0 (%0d, %0d), expected none %0d d0 (%0d, %0d)",
                   received, stimulus[received][6:0], stimulus[received][12:7], stimulus[received][332:301], stimulus[received][300:13],
                   none, $signed(d0x), $signed(d0y),
                   expected[received][32], $signed(expected[received][15:0]), $signed(expected[received][31:16]));
        end
        errors++;
      end
      received++;
    end
    response_ready <= ($urandom_range(99) < ready_percent);
  end

  always @(posedge clk) begin
    if (cycles > 200 * longint'(MAX_REQUESTS)) begin
      $display("TEST FAIL: watchdog after %0d cycles, %0d responses", cycles, received);
      $finish;
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $display("FAIL: no +case=folder");
      $fatal(1);
    end
    void'($value$plusargs("valid=%d", valid_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    count[0] = 0;
    $readmemh({folder, "/count.hex"}, count);
    request_count = count[0];
    if (request_count == 0 || request_count > MAX_REQUESTS) begin
      $display("FAIL: case %s has %0d requests", folder, request_count);
      $fatal(1);
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus, 0, request_count - 1);
    $readmemh({folder, "/expected.hex"}, expected, 0, request_count - 1);

    repeat (3) @(negedge clk);
    if (response_valid) begin
      $display("FAIL: response_valid high in reset");
      errors++;
    end
    rst_n = 1'b1;
    @(negedge clk);

    for (int request = 0; request < request_count; request++) begin
      // the homography only changes with no request in flight
      if (stimulus[request][342]) begin
        while (received < accepted) begin
          @(negedge clk);
        end
        homography = stimulus[request][300:13];
        w_minimum = stimulus[request][332:301];
      end
      while ($urandom_range(99) >= valid_percent) begin
        @(negedge clk);
      end
      request_valid = 1'b1;
      request_column = stimulus[request][6:0];
      request_row = stimulus[request][12:7];
      // request_ready comes from flops, so its value at the falling edge decides the next rising one
      while (!request_ready) begin
        @(negedge clk);
      end
      @(negedge clk);
      request_valid = 1'b0;
      request_column = 7'($urandom);
      request_row = 6'($urandom);
    end

    while (received < request_count && cycles < 200 * longint'(MAX_REQUESTS)) begin
      @(negedge clk);
    end
    repeat (200) @(posedge clk);

    if (received != request_count) begin
      $display("FAIL: %0d responses, %0d expected", received, request_count);
      errors++;
    end
    if (latency_worst > LATENCY_LIMIT) begin
      $display("FAIL: latency up to %0d cycles, limit %0d", latency_worst, LATENCY_LIMIT);
      errors++;
    end
    $display("%0d requests in %0d cycles, latency mean %0d worst %0d cycles", received, cycles, latency_total / (received > 0 ? received : 1), latency_worst);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
