`timescale 1ns/1ps

module tb_registers;

  import ofe_pkg::*;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] COMMIT = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] STREAM_CONFIG = 12'h010;
  localparam logic [11:0] EIGEN_THRESHOLD = 12'h014;
  localparam logic [11:0] SLOT_BASE0 = 12'h018;
  localparam logic [11:0] TRACK_CONFIG = 12'h024;
  localparam logic [11:0] OUTLIER_THRESHOLD = 12'h028;
  localparam logic [11:0] W_MINIMUM = 12'h02C;
  localparam logic [11:0] H0 = 12'h030;
  localparam logic [11:0] LOOP_CYCLES_MAX = 12'h060;
  localparam logic [11:0] FRAME_COUNT = 12'h064;
  localparam logic [11:0] BIST_CONTROL = 12'h070;
  localparam logic [11:0] BIST_STATUS = 12'h074;

  // shadowed registers: offset, writable mask, reset value
  localparam int SHADOWED = 17;

  logic [11:0] shadow_offset [SHADOWED];
  logic [31:0] shadow_mask [SHADOWED];
  logic [31:0] shadow_reset [SHADOWED];

  logic pclk = 1'b0;
  logic clk = 1'b0;
  logic clk_run = 1'b1;
  logic presetn = 1'b0;
  logic rst_n = 1'b0;
  logic apb_rst_n;
  logic core_rst_n;

  always #10 pclk = !pclk;

  always begin
    #4.255;
    if (clk_run) begin
      clk = !clk;
    end
  end

  ofe_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  ofe_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (1'b0),
    .rst_out_n (apb_rst_n)
  );

  logic [11:0]            paddr = '0;
  logic                   psel = 1'b0;
  logic                   penable = 1'b0;
  logic                   pwrite = 1'b0;
  logic [31:0]            pwdata = '0;
  logic [31:0]            prdata;
  logic                   pready;
  logic                   pslverr;
  logic                   irq;

  logic                   cfg_valid;
  logic [3:0]             cfg_pixel_shift;
  logic                   cfg_previous_valid;
  logic [25:0]            cfg_eigen_threshold;
  logic [2:0][19:0]       cfg_slot_base;
  logic [2:0]             cfg_iter_max;
  logic [7:0]             cfg_epsilon;
  logic [15:0]            cfg_outlier_threshold;
  logic [31:0]            cfg_w_minimum;
  logic [8:0][31:0]       cfg_homography;

  logic [EVENT_COUNT-1:0] status_event = '0;
  logic [4:0]             loop_cycles_max = '0;
  logic                   loop_cycles_clear;
  logic [15:0]            frames_built = '0;
  logic [15:0]            frames_tracked = '0;
  logic                   bist_start;
  logic [14:0]            bist_done = '0;
  logic [14:0]            bist_pass = '0;

  ofe_registers dut (
    .pclk                  (pclk),
    .apb_rst_n             (apb_rst_n),
    .clk                   (clk),
    .core_rst_n            (core_rst_n),
    .apb_paddr             (paddr),
    .apb_psel              (psel),
    .apb_penable           (penable),
    .apb_pwrite            (pwrite),
    .apb_pwdata            (pwdata),
    .apb_prdata            (prdata),
    .apb_pready            (pready),
    .apb_pslverr           (pslverr),
    .irq                   (irq),
    .cfg_valid             (cfg_valid),
    .cfg_pixel_shift       (cfg_pixel_shift),
    .cfg_previous_valid    (cfg_previous_valid),
    .cfg_eigen_threshold   (cfg_eigen_threshold),
    .cfg_slot_base         (cfg_slot_base),
    .cfg_iter_max          (cfg_iter_max),
    .cfg_epsilon           (cfg_epsilon),
    .cfg_outlier_threshold (cfg_outlier_threshold),
    .cfg_w_minimum         (cfg_w_minimum),
    .cfg_homography        (cfg_homography),
    .status_event          (status_event),
    .loop_cycles_max       (loop_cycles_max),
    .loop_cycles_clear     (loop_cycles_clear),
    .frames_built          (frames_built),
    .frames_tracked        (frames_tracked),
    .bist_start            (bist_start),
    .bist_done             (bist_done),
    .bist_pass             (bist_pass)
  );

  int passed = 0;
  int failed = 0;
  int seed = 11;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30) begin
        $display("FAIL %0t: %s", $time, message);
      end
    end
  endtask

  function automatic logic [31:0] random_word();
    random_word = $random(seed);
  endfunction

  // apb master
  logic [31:0] read_data;
  bit          read_error;

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] value);
    @(posedge pclk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = value;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    @(posedge pclk);
    check(pready, "pready low in the access phase");
    read_data = prdata;
    read_error = pslverr;
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value, input bit error);
    access(1'b1, address, value);
    check(read_error == error, $sformatf("write %h: pslverr %0d expected %0d", address, read_error, error));
  endtask

  task automatic read_register(input logic [11:0] address, input logic [31:0] expected, input bit error);
    access(1'b0, address, 32'd0);
    check(read_error == error, $sformatf("read %h: pslverr %0d expected %0d", address, read_error, error));
    check(read_data == expected, $sformatf("read %h: %h expected %h", address, read_data, expected));
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] value);
    access(1'b0, address, 32'd0);
    check(!read_error, $sformatf("read %h failed", address));
    value = read_data;
  endtask

  // pslverr only in an access phase, pready and irq low in reset
  always @(posedge pclk) begin
    if (pslverr) begin
      check(psel && penable, "pslverr outside an access phase");
    end
    if (!apb_rst_n) begin
      check(!pready && !pslverr && !irq, "pready, pslverr or irq high in apb reset");
    end
  end

  // clk side monitors
  int captures = 0;
  int clear_pulses = 0;
  bit clear_previous = 1'b0;

  always @(posedge clk) begin
    if (dut.bank_capture) begin
      captures++;
    end
    if (loop_cycles_clear) begin
      clear_pulses++;
      check(!clear_previous, "loop_cycles_clear longer than a cycle");
    end
    clear_previous = loop_cycles_clear;
  end

  task automatic pulse_event(input logic [EVENT_COUNT-1:0] mask);
    @(posedge clk);
    #1;
    status_event = mask;
    @(posedge clk);
    #1;
    status_event = '0;
  endtask

  task automatic pulse_event_twice(input logic [EVENT_COUNT-1:0] mask, input int gap);
    @(posedge clk);
    #1;
    status_event = mask;
    @(posedge clk);
    #1;
    status_event = '0;
    repeat (gap) @(posedge clk);
    #1;
    status_event = mask;
    @(posedge clk);
    #1;
    status_event = '0;
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  // expected bank from shadow values
  logic [31:0] bank [SHADOWED];

  task automatic write_bank_random(input bit error);
    for (int register = 0; register < SHADOWED; register++) begin
      automatic logic [31:0] value = random_word();
      write_register(shadow_offset[register], value, error);
      if (!error) begin
        bank[register] = value & shadow_mask[register];
      end
    end
  endtask

  task automatic read_bank();
    for (int register = 0; register < SHADOWED; register++) begin
      read_register(shadow_offset[register], bank[register], 1'b0);
    end
  endtask

  function automatic logic [2:0] iter_normalized(input logic [2:0] raw);
    if (raw == 3'd0) begin
      iter_normalized = 3'd1;
    end else if (raw > 3'd5) begin
      iter_normalized = 3'd5;
    end else begin
      iter_normalized = raw;
    end
  endfunction

  task automatic check_cfg(input string when);
    check(cfg_pixel_shift == bank[0][3:0] && cfg_previous_valid == bank[0][8], {when, ": stream config"});
    check(cfg_eigen_threshold == bank[1][25:0], {when, ": eigen threshold"});
    for (int slot = 0; slot < 3; slot++) begin
      check(cfg_slot_base[slot] == bank[2 + slot][31:12], $sformatf("%s: slot base %0d", when, slot));
    end
    check(cfg_iter_max == iter_normalized(bank[5][2:0]),
          $sformatf("%s: iter max %0d from %0d", when, cfg_iter_max, bank[5][2:0]));
    check(cfg_epsilon == bank[5][15:8], {when, ": epsilon"});
    check(cfg_outlier_threshold == bank[6][15:0], {when, ": outlier threshold"});
    check(cfg_w_minimum == bank[7], {when, ": w minimum"});
    for (int coefficient = 0; coefficient < 9; coefficient++) begin
      check(cfg_homography[coefficient] == bank[8 + coefficient], $sformatf("%s: H%0d", when, coefficient));
    end
  endtask

  task automatic wait_commit_done(input string when);
    logic [31:0] value;
    int polls;
    polls = 0;
    value = 32'd1;
    while (value[0] && polls < 50) begin
      read_value(COMMIT, value);
      polls++;
    end
    check(value == 32'd2, $sformatf("%s: COMMIT %h after %0d polls", when, value, polls));
  endtask

  task automatic set_bank_reset();
    for (int register = 0; register < SHADOWED; register++) begin
      bank[register] = shadow_reset[register];
    end
  endtask

  initial begin
    shadow_offset[0] = STREAM_CONFIG;
    shadow_mask[0] = 32'h0000_010F;
    shadow_reset[0] = 32'h0;
    shadow_offset[1] = EIGEN_THRESHOLD;
    shadow_mask[1] = 32'h03FF_FFFF;
    shadow_reset[1] = 32'h1000;
    for (int slot = 0; slot < 3; slot++) begin
      shadow_offset[2 + slot] = SLOT_BASE0 + 12'(4 * slot);
      shadow_mask[2 + slot] = 32'hFFFF_F000;
      shadow_reset[2 + slot] = 32'h0;
    end
    shadow_offset[5] = TRACK_CONFIG;
    shadow_mask[5] = 32'h0000_FF07;
    shadow_reset[5] = 32'h0405;
    shadow_offset[6] = OUTLIER_THRESHOLD;
    shadow_mask[6] = 32'h0000_FFFF;
    shadow_reset[6] = 32'h0080;
    shadow_offset[7] = W_MINIMUM;
    shadow_mask[7] = 32'hFFFF_FFFF;
    shadow_reset[7] = 32'h8000;
    for (int coefficient = 0; coefficient < 9; coefficient++) begin
      shadow_offset[8 + coefficient] = H0 + 12'(4 * coefficient);
      shadow_mask[8 + coefficient] = 32'hFFFF_FFFF;
      shadow_reset[8 + coefficient] = (coefficient % 4 == 0) ? 32'h0001_0000 : 32'h0;
    end
    set_bank_reset();
  end

  logic [31:0] value;
  int captures_before;

  initial begin
    #1;
    wait_pclk(3);
    check(!pready && !irq, "pready or irq high in reset");
    presetn = 1'b1;
    rst_n = 1'b1;
    wait_pclk(4);
    check(pready, "pready low after reset");

    // reset values
    read_register(ID, 32'h4F46_4531, 1'b0);
    read_register(COMMIT, 32'h0, 1'b0);
    read_register(STATUS, 32'h0, 1'b0);
    read_register(IRQ_ENABLE, 32'h7FF, 1'b0);
    read_bank();
    read_register(LOOP_CYCLES_MAX, 32'h0, 1'b0);
    read_register(FRAME_COUNT, 32'h0, 1'b0);
    read_register(BIST_CONTROL, 32'h0, 1'b0);
    read_register(BIST_STATUS, 32'h0, 1'b0);
    check(!cfg_valid, "cfg_valid before a commit");
    check_cfg("reset");

    // unmapped addresses fail, read zero and change nothing
    for (int probe = 0; probe < 10; probe++) begin
      automatic logic [11:0] address;
      case (probe)
        0: address = 12'h054;
        1: address = 12'h058;
        2: address = 12'h05C;
        3: address = 12'h068;
        4: address = 12'h06C;
        5: address = 12'h078;
        6: address = 12'h07C;
        7: address = 12'h080;
        8: address = 12'h410;
        default: address = 12'hFFC;
      endcase
      read_register(address, 32'h0, 1'b1);
      write_register(address, 32'hFFFF_FFFF, 1'b1);
    end
    write_register(12'h810, 32'hFFFF_FFFF, 1'b1);
    write_register(12'h808, 32'hFFFF_FFFF, 1'b1);
    read_bank();

    // write and read back, raw values and reserved bits
    write_bank_random(1'b0);
    read_bank();
    write_register(STREAM_CONFIG, 32'hFFFF_FFFC, 1'b0);
    bank[0] = 32'h0000_010C;
    write_register(TRACK_CONFIG, 32'h0000_A507, 1'b0);
    bank[5] = 32'h0000_A507;
    read_bank();
    write_register(IRQ_ENABLE, 32'hFFFF_F0F0, 1'b0);
    read_register(IRQ_ENABLE, 32'h0000_00F0, 1'b0);
    write_register(BIST_CONTROL, 32'hFFFF_FFFF, 1'b0);
    read_register(BIST_CONTROL, 32'h1, 1'b0);
    write_register(BIST_CONTROL, 32'h0, 1'b0);

    // read-only registers ignore writes
    write_register(ID, 32'h1234_5678, 1'b0);
    read_register(ID, 32'h4F46_4531, 1'b0);
    write_register(FRAME_COUNT, 32'hFFFF_FFFF, 1'b0);
    read_register(FRAME_COUNT, 32'h0, 1'b0);
    write_register(BIST_STATUS, 32'hFFFF_FFFF, 1'b0);
    read_register(BIST_STATUS, 32'h0, 1'b0);

    // commit crossing, with pixel shift 12 and iter max 7 passed raw and normalized
    captures_before = captures;
    write_register(COMMIT, 32'h1, 1'b0);
    read_register(COMMIT, 32'h1, 1'b0);
    wait_commit_done("first commit");
    check(cfg_valid, "cfg_valid after the first commit");
    check(captures == captures_before + 1, $sformatf("%0d captures for one commit", captures - captures_before));
    check_cfg("first commit");
    check(cfg_pixel_shift == 4'd12 && cfg_iter_max == 3'd5, "raw pixel shift and normalized iter max");

    for (int raw = 0; raw < 8; raw++) begin
      write_register(TRACK_CONFIG, 32'(raw) | 32'h0000_3300, 1'b0);
      bank[5] = 32'(raw) | 32'h0000_3300;
      write_register(COMMIT, 32'h1, 1'b0);
      wait_commit_done($sformatf("iter max %0d", raw));
      check_cfg($sformatf("iter max %0d", raw));
    end

    // COMMIT with bit 0 clear requests nothing
    captures_before = captures;
    write_register(COMMIT, 32'h2, 1'b0);
    wait_pclk(20);
    read_register(COMMIT, 32'h2, 1'b0);
    check(captures == captures_before, "COMMIT without bit 0 committed");

    // a pending commit: stop clk so that the handshake stalls
    write_bank_random(1'b0);
    @(posedge clk);
    #1;
    clk_run = 1'b0;
    captures_before = captures;
    write_register(COMMIT, 32'h1, 1'b0);
    read_register(COMMIT, 32'h3, 1'b0);
    for (int register = 0; register < SHADOWED; register++) begin
      write_register(shadow_offset[register], ~bank[register], 1'b1);
    end
    write_register(COMMIT, 32'h1, 1'b1);
    write_register(COMMIT, 32'h0, 1'b1);
    write_register(IRQ_ENABLE, 32'h7FF, 1'b0);
    read_bank();
    read_register(COMMIT, 32'h3, 1'b0);
    clk_run = 1'b1;
    wait_commit_done("stalled commit");
    check(captures == captures_before + 1, "one capture for the stalled commit");
    check_cfg("stalled commit");

    // status events, irq and W1C
    for (int bit_index = 0; bit_index < EVENT_COUNT; bit_index++) begin
      pulse_event(EVENT_COUNT'(1) << bit_index);
      wait_pclk(8);
      read_register(STATUS, 32'(1) << bit_index, 1'b0);
      wait_pclk(1);
      check(irq, $sformatf("irq low for STATUS bit %0d", bit_index));
      write_register(STATUS, 32'(1) << bit_index, 1'b0);
      read_register(STATUS, 32'h0, 1'b0);
      wait_pclk(1);
      check(!irq, $sformatf("irq high after clearing STATUS bit %0d", bit_index));
    end

    // back-to-back pulses of one bit are not lost, and W1C clears only the written bits
    pulse_event(11'h001);
    pulse_event(11'h001);
    pulse_event(11'h400);
    wait_pclk(10);
    read_register(STATUS, 32'h401, 1'b0);
    write_register(STATUS, 32'h001, 1'b0);
    read_register(STATUS, 32'h400, 1'b0);
    write_register(STATUS, 32'h7FF, 1'b0);
    read_register(STATUS, 32'h0, 1'b0);
    for (int trial = 0; trial < 40; trial++) begin
      automatic logic [EVENT_COUNT-1:0] mask = EVENT_COUNT'(random_word());
      #($unsigned(random_word()) % 20);
      pulse_event_twice(mask, trial % 3);
      wait_pclk(10);
      read_register(STATUS, 32'(mask), 1'b0);
      write_register(STATUS, 32'h7FF, 1'b0);
    end

    // masked events set STATUS but not irq
    write_register(IRQ_ENABLE, 32'h7FB, 1'b0);
    pulse_event(11'h004);
    wait_pclk(10);
    read_register(STATUS, 32'h004, 1'b0);
    check(!irq, "irq for a masked bit");
    write_register(IRQ_ENABLE, 32'h7FF, 1'b0);
    wait_pclk(2);
    check(irq, "irq after enabling the bit");
    write_register(STATUS, 32'h004, 1'b0);

    // counters and bist results cross from clk
    loop_cycles_max = 5'd17;
    frames_built = 16'h1234;
    frames_tracked = 16'hBEEF;
    bist_done = 15'h7FFF;
    bist_pass = 15'h5A5A;
    wait_pclk(20);
    read_register(LOOP_CYCLES_MAX, 32'd17, 1'b0);
    read_register(FRAME_COUNT, 32'hBEEF_1234, 1'b0);
    read_register(BIST_STATUS, {2'b0, 15'h5A5A, 15'h7FFF}, 1'b0);
    for (int trial = 0; trial < 20; trial++) begin
      loop_cycles_max = 5'(random_word());
      frames_built = 16'(random_word());
      frames_tracked = 16'(random_word());
      wait_pclk(20);
      read_register(FRAME_COUNT, {frames_tracked, frames_built}, 1'b0);
      read_register(LOOP_CYCLES_MAX, 32'(loop_cycles_max), 1'b0);
    end

    // loop counter clear pulses once per write
    clear_pulses = 0;
    write_register(LOOP_CYCLES_MAX, 32'h0, 1'b0);
    wait_pclk(5);
    write_register(LOOP_CYCLES_MAX, 32'hFFFF_FFFF, 1'b0);
    write_register(LOOP_CYCLES_MAX, 32'h1, 1'b0);
    wait_pclk(5);
    check(clear_pulses == 3, $sformatf("%0d loop_cycles_clear pulses for 3 writes", clear_pulses));

    // bist start level
    write_register(BIST_CONTROL, 32'h1, 1'b0);
    wait_pclk(2);
    check(bist_start, "bist_start low after START");
    write_register(BIST_CONTROL, 32'h0, 1'b0);
    wait_pclk(2);
    check(!bist_start, "bist_start high after START cleared");

    // core reset alone: COMMIT and STATUS read zero, a commit waits, the bank is sent again
    write_bank_random(1'b0);
    write_register(COMMIT, 32'h1, 1'b0);
    wait_commit_done("before core reset");
    check_cfg("before core reset");
    pulse_event(11'h0F0);
    wait_pclk(10);
    read_register(STATUS, 32'h0F0, 1'b0);
    check(irq, "irq before core reset");
    rst_n = 1'b0;
    wait_pclk(4);
    check(!cfg_valid, "cfg_valid in core reset");
    read_register(COMMIT, 32'h0, 1'b0);
    read_register(STATUS, 32'h0, 1'b0);
    read_register(FRAME_COUNT, 32'h0, 1'b0);
    check(!irq, "irq in core reset");
    for (int register = 0; register < SHADOWED; register++) begin
      write_register(shadow_offset[register], 32'h0, 1'b0);
    end
    read_register(COMMIT, 32'h0, 1'b0);
    captures_before = captures;
    rst_n = 1'b1;
    wait_pclk(30);
    check(cfg_valid, "bank not sent again after core reset");
    check(captures == captures_before + 1, "one capture after core reset");
    check_cfg("sent again after core reset");
    read_register(STATUS, 32'h0, 1'b0);
    read_register(COMMIT, 32'h2, 1'b0);
    read_register(FRAME_COUNT, {frames_tracked, frames_built}, 1'b0);

    // a commit written during core reset is held until the core leaves reset
    rst_n = 1'b0;
    wait_pclk(4);
    write_bank_random(1'b0);
    write_register(COMMIT, 32'h1, 1'b0);
    read_register(COMMIT, 32'h0, 1'b0);
    write_register(COMMIT, 32'h1, 1'b0);
    wait_pclk(20);
    check(!cfg_valid, "configuration in core reset");
    rst_n = 1'b1;
    wait_pclk(4);
    read_value(COMMIT, value);
    check(value[0], "commit held through core reset not pending after the release");
    wait_commit_done("commit held through core reset");
    check_cfg("commit held through core reset");

    // apb reset alone: the core keeps its configuration, and the lost bank is not sent again
    pulse_event(11'h002);
    wait_pclk(10);
    check(irq, "irq before apb reset");
    presetn = 1'b0;
    wait_pclk(1);
    check(!pready && !pslverr && !irq, "apb outputs in apb reset");
    pulse_event(11'h008);
    wait_pclk(5);
    check(cfg_valid, "configuration lost in apb reset");
    check_cfg("apb reset");
    presetn = 1'b1;
    wait_pclk(10);
    read_register(STATUS, 32'h0, 1'b0);
    read_register(COMMIT, 32'h2, 1'b0);
    read_register(IRQ_ENABLE, 32'h7FF, 1'b0);
    for (int register = 0; register < SHADOWED; register++) begin
      read_register(shadow_offset[register], shadow_reset[register], 1'b0);
    end
    check_cfg("after apb reset");
    captures_before = captures;
    rst_n = 1'b0;
    wait_pclk(4);
    rst_n = 1'b1;
    wait_pclk(30);
    check(!cfg_valid && captures == captures_before, "bank sent after apb reset without a commit");
    read_register(COMMIT, 32'h0, 1'b0);
    set_bank_reset();
    check_cfg("core reset after apb reset");

    // the first commit after both resets
    write_bank_random(1'b0);
    write_register(COMMIT, 32'h1, 1'b0);
    wait_commit_done("after both resets");
    check_cfg("after both resets");

    // core reset in the middle of a handshake
    write_bank_random(1'b0);
    @(posedge clk);
    #1;
    clk_run = 1'b0;
    write_register(COMMIT, 32'h1, 1'b0);
    wait_pclk(3);
    rst_n = 1'b0;
    wait_pclk(4);
    clk_run = 1'b1;
    wait_pclk(4);
    rst_n = 1'b1;
    wait_pclk(4);
    wait_commit_done("core reset during a handshake");
    check_cfg("core reset during a handshake");

    // events after apb reset release but none during it
    pulse_event(11'h010);
    wait_pclk(10);
    read_register(STATUS, 32'h010, 1'b0);

    $display("tb_registers: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_registers failed");
    end
    $finish;
  end

endmodule
