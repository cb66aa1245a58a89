`timescale 1ns / 1ps

module tb_engine_core;
  import ofe_pkg::LANES;

  localparam int WORDS = 130;
  localparam int MAX_JOBS = 4096;
  localparam int BEATS = 64 / LANES;
  localparam int ITERATION_CYCLES = BEATS + 10;
  localparam int LOOP_CYCLES = 7;
  localparam int TIMEOUT = 400;

  logic              clk;
  logic              rst_n;
  logic              job_valid;
  logic              job_ready;
  logic              job_context;
  logic [1:0]        job_level;
  logic [6:0]        job_column;
  logic [5:0]        job_row;
  logic [15:0]       job_start_dx;
  logic [15:0]       job_start_dy;
  logic [17:0]       job_m_xx;
  logic [17:0]       job_m_xy;
  logic [17:0]       job_m_yy;
  logic [5:0]        job_exponent;
  logic              job_descriptor_valid;
  logic [2:0]        job_iter_max;
  logic [7:0]        job_epsilon;
  logic              done_valid;
  logic              done_context;
  logic [1:0]        done_level;
  logic [15:0]       done_dx;
  logic [15:0]       done_dy;
  logic [2:0]        done_iterations;
  logic              done_clamp;
  logic [3:0]        bank_read_enable;
  logic [3:0][7:0]   bank_read_address;
  logic [3:0][63:0]  bank_read_data;
  logic [4:0]        loop_cycles_max;
  logic              loop_cycles_clear;

  ofe_engine_core u_dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .job_valid            (job_valid),
    .job_ready            (job_ready),
    .job_context          (job_context),
    .job_level            (job_level),
    .job_column           (job_column),
    .job_row              (job_row),
    .job_start_dx         (job_start_dx),
    .job_start_dy         (job_start_dy),
    .job_m_xx             (job_m_xx),
    .job_m_xy             (job_m_xy),
    .job_m_yy             (job_m_yy),
    .job_exponent         (job_exponent),
    .job_descriptor_valid (job_descriptor_valid),
    .job_iter_max         (job_iter_max),
    .job_epsilon          (job_epsilon),
    .done_valid           (done_valid),
    .done_context         (done_context),
    .done_level           (done_level),
    .done_dx              (done_dx),
    .done_dy              (done_dy),
    .done_iterations      (done_iterations),
    .done_clamp           (done_clamp),
    .bank_read_enable     (bank_read_enable),
    .bank_read_address    (bank_read_address),
    .bank_read_data       (bank_read_data),
    .loop_cycles_max      (loop_cycles_max),
    .loop_cycles_clear    (loop_cycles_clear)
  );

  bank_model u_banks (
    .clk          (clk),
    .read_enable  (bank_read_enable),
    .read_address (bank_read_address),
    .read_data    (bank_read_data)
  );

  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  // job table
  int           job_count;
  int unsigned  field [MAX_JOBS][18];
  logic [1:0]   word_bank [MAX_JOBS][WORDS];
  logic [7:0]   word_address [MAX_JOBS][WORDS];
  logic [63:0]  word_data [MAX_JOBS][WORDS];

  localparam int F_CONTEXT = 0;
  localparam int F_LEVEL = 1;
  localparam int F_COLUMN = 2;
  localparam int F_ROW = 3;
  localparam int F_DX = 4;
  localparam int F_DY = 5;
  localparam int F_M_XX = 6;
  localparam int F_M_XY = 7;
  localparam int F_M_YY = 8;
  localparam int F_EXPONENT = 9;
  localparam int F_VALID = 10;
  localparam int F_ITER_MAX = 11;
  localparam int F_EPSILON = 12;
  localparam int F_EXPECT_DX = 13;
  localparam int F_EXPECT_DY = 14;
  localparam int F_EXPECT_ITERATIONS = 15;
  localparam int F_EXPECT_CLAMP = 16;
  localparam int F_IDLE = 17;

  task automatic load_vectors();
    string       path;
    int          file;
    int          got;
    int unsigned value;
    int unsigned bank;
    int unsigned address;
    logic [63:0] data;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    got = $fscanf(file, "%h", job_count);
    if (got != 1 || job_count < 1 || job_count > MAX_JOBS) begin
      $fatal(1, "bad job count in %s", path);
    end
    for (int job = 0; job < job_count; job++) begin
      for (int index = 0; index < 18; index++) begin
        got = $fscanf(file, "%h", value);
        if (got != 1) begin
          $fatal(1, "short job record %0d", job);
        end
        field[job][index] = value;
      end
      for (int word = 0; word < WORDS; word++) begin
        got = $fscanf(file, "%h %h %h", bank, address, data);
        if (got != 3) begin
          $fatal(1, "short cache record %0d of job %0d", word, job);
        end
        word_bank[job][word] = bank[1:0];
        word_address[job][word] = address[7:0];
        word_data[job][word] = data;
      end
    end
    $fclose(file);
  endtask

  task automatic fill_cache(input int job);
    for (int word = 0; word < WORDS; word++) begin
      u_banks.memory[word_bank[job][word]][word_address[job][word]] = word_data[job][word];
    end
  endtask

  // monitor state
  int  cycle;
  int  errors;
  int  accepted;
  int  finished;
  int  current;
  int  accept_cycle;
  int  template_reads;
  int  region_reads;
  int  iteration_total;
  int  back_to_back;
  bit  in_flight;
  bit  multi_since_clear;
  bit  valid_before;
  bit  expect_accept;
  int  loop_checks;

  function automatic bit template_address(input int job, input logic [7:0] address);
    int low;
    low = field[job][F_CONTEXT] * 128 + 96 + field[job][F_LEVEL] * 10;
    return int'(address) >= low && int'(address) < low + 10;
  endfunction

  function automatic bit region_address(input int job, input logic [7:0] address);
    int low;
    low = field[job][F_CONTEXT] * 128 + field[job][F_LEVEL] * 32;
    return int'(address) >= low && int'(address) < low + 25;
  endfunction

  task automatic report(input string message);
    errors++;
    if (errors <= 20) begin
      $display("error at cycle %0d, job %0d: %s", cycle, current, message);
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      cycle++;

      // results
      if (done_valid) begin
        int expect_iterations;
        int expect_cycles;
        if (!in_flight) begin
          report("done without a job");
        end else begin
          expect_iterations = int'(field[current][F_EXPECT_ITERATIONS]);
          expect_cycles = field[current][F_VALID] != 0 ? 10 + ITERATION_CYCLES * expect_iterations : 1;
          if (done_dx !== field[current][F_EXPECT_DX][15:0] || done_dy !== field[current][F_EXPECT_DY][15:0]) begin
            report($sformatf("d = (%0d, %0d), expected (%0d, %0d)", signed'(done_dx), signed'(done_dy),
                             signed'(field[current][F_EXPECT_DX][15:0]), signed'(field[current][F_EXPECT_DY][15:0])));
          end
          if (done_iterations !== 3'(expect_iterations)) begin
            report($sformatf("%0d iterations, expected %0d", done_iterations, expect_iterations));
          end
          if (done_clamp !== field[current][F_EXPECT_CLAMP][0]) begin
            report($sformatf("clamp %0d, expected %0d", done_clamp, field[current][F_EXPECT_CLAMP]));
          end
          if (done_context !== field[current][F_CONTEXT][0] || done_level !== field[current][F_LEVEL][1:0]) begin
            report("done context or level differs from the job");
          end
          if (cycle - accept_cycle != expect_cycles) begin
            report($sformatf("accept to done %0d cycles, expected %0d", cycle - accept_cycle, expect_cycles));
          end
          if (template_reads != (field[current][F_VALID] != 0 ? 10 : 1)) begin
            report($sformatf("%0d template read cycles", template_reads));
          end
          if (region_reads != BEATS * expect_iterations) begin
            report($sformatf("%0d region read cycles, expected %0d", region_reads, BEATS * expect_iterations));
          end
          if (expect_iterations >= 2) begin
            multi_since_clear = 1'b1;
          end
          if (loop_cycles_max !== (multi_since_clear ? 5'(LOOP_CYCLES) : 5'd0)) begin
            report($sformatf("loop_cycles_max %0d", loop_cycles_max));
          end
          loop_checks++;
          iteration_total += expect_iterations;
          expect_accept = valid_before && field[current][F_VALID] != 0;
          in_flight = 1'b0;
          finished++;
        end
      end else begin
        expect_accept = 1'b0;
      end

      if (loop_cycles_clear) begin
        multi_since_clear = 1'b0;
      end

      // acceptance
      if (job_valid && job_ready) begin
        if (in_flight) begin
          report("job accepted while another runs");
        end
        if (expect_accept) begin
          back_to_back++;
        end
        current = accepted;
        accepted++;
        in_flight = 1'b1;
        accept_cycle = cycle;
        template_reads = 0;
        region_reads = 0;
      end else if (expect_accept) begin
        report("a waiting job was not accepted in the done cycle");
      end
      valid_before = job_valid;

      // port b stays on the running job's context and level
      if (bank_read_enable != 4'b0000) begin
        bit is_template;
        bit is_region;
        is_template = 1'b1;
        is_region = 1'b1;
        for (int bank = 0; bank < 4; bank++) begin
          if (bank_read_enable[bank]) begin
            is_template &= template_address(current, bank_read_address[bank]);
            is_region &= region_address(current, bank_read_address[bank]);
          end
        end
        if (!in_flight) begin
          report("read with no job");
        end else if (is_template) begin
          template_reads++;
        end else if (is_region) begin
          region_reads++;
        end else begin
          report("read outside the job's template and region");
        end
      end

      if (cycle - accept_cycle > TIMEOUT && in_flight) begin
        report("no done");
        $fatal(1, "timeout");
      end
    end
  end

  // driver, inputs change on the falling edge
  initial begin
    int job;
    rst_n = 1'b0;
    job_valid = 1'b0;
    loop_cycles_clear = 1'b0;
    {job_context, job_level, job_column, job_row, job_start_dx, job_start_dy} = '0;
    {job_m_xx, job_m_xy, job_m_yy, job_exponent, job_descriptor_valid, job_iter_max, job_epsilon} = '0;
    cycle = 0;
    errors = 0;
    accepted = 0;
    finished = 0;
    current = 0;
    accept_cycle = 0;
    iteration_total = 0;
    back_to_back = 0;
    in_flight = 1'b0;
    multi_since_clear = 1'b0;
    valid_before = 1'b0;
    expect_accept = 1'b0;
    loop_checks = 0;
    load_vectors();
    for (int bank = 0; bank < 4; bank++) begin
      for (int address = 0; address < 256; address++) begin
        u_banks.memory[bank][address] = {$urandom, $urandom};
      end
    end
    fill_cache(0);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    if (loop_cycles_max !== 5'd0) begin
      report("loop_cycles_max not zero after reset");
    end

    job = 0;
    while (job < job_count) begin
      repeat (field[job][F_IDLE]) @(negedge clk);
      job_valid = 1'b1;
      job_context = field[job][F_CONTEXT][0];
      job_level = field[job][F_LEVEL][1:0];
      job_column = field[job][F_COLUMN][6:0];
      job_row = field[job][F_ROW][5:0];
      job_start_dx = field[job][F_DX][15:0];
      job_start_dy = field[job][F_DY][15:0];
      job_m_xx = field[job][F_M_XX][17:0];
      job_m_xy = field[job][F_M_XY][17:0];
      job_m_yy = field[job][F_M_YY][17:0];
      job_exponent = field[job][F_EXPONENT][5:0];
      job_descriptor_valid = field[job][F_VALID][0];
      job_iter_max = field[job][F_ITER_MAX][2:0];
      job_epsilon = field[job][F_EPSILON][7:0];
      do begin
        @(negedge clk);
      end while (accepted <= job);
      job_valid = 1'b0;

      // contexts alternate, so the next job's context was last read by the job before this one
      job++;
      if (job < job_count) begin
        fill_cache(job);
      end

      // a one-cycle clear now and then, right after an acceptance
      if (job % 23 == 0) begin
        loop_cycles_clear = 1'b1;
        fork
          begin
            @(negedge clk);
            loop_cycles_clear = 1'b0;
          end
        join_none
      end
    end
    job_valid = 1'b0;
    loop_cycles_clear = 1'b0;
    while (finished < job_count) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);

    $display("%0d jobs, %0d iterations, %0d accepted back to back, %0d loop checks, %0d cycles",
             finished, iteration_total, back_to_back, loop_checks, cycle);
    if (errors != 0 || finished != job_count) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
