`timescale 1ns/1ps

module tb_bist;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic start = 1'b0;

  always #4.255 clk = !clk;

  logic        line_enable;
  logic        tile_enable;
  logic        write;
  logic        read;
  logic [8:0]  address;
  logic        write_ones;
  logic        check;
  logic        expect_ones;
  logic        clear;
  logic [14:0] fail;
  logic [14:0] done;
  logic [14:0] pass;
  logic        event_done;

  ofe_bist dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (start),
    .line_enable (line_enable),
    .tile_enable (tile_enable),
    .write       (write),
    .read        (read),
    .address     (address),
    .write_ones  (write_ones),
    .check       (check),
    .expect_ones (expect_ones),
    .clear       (clear),
    .fail        (fail),
    .done        (done),
    .pass        (pass),
    .event_done  (event_done)
  );

  // functional ports idle, as while no frame streams
  for (genvar macro = 0; macro < 7; macro++) begin : line
    logic [31:0] read_data;

    ofe_sram_line u_wrapper (
      .clk              (clk),
      .rst_n            (rst_n),
      .write_enable     (1'b0),
      .write_address    (9'd0),
      .write_data       (32'd0),
      .read_enable      (1'b0),
      .read_address     (9'd0),
      .read_data        (read_data),
      .bist_enable      (line_enable),
      .bist_write       (write),
      .bist_read        (read),
      .bist_address     (address),
      .bist_write_ones  (write_ones),
      .bist_check       (check),
      .bist_expect_ones (expect_ones),
      .bist_clear       (clear),
      .bist_fail        (fail[macro])
    );
  end

  for (genvar macro = 0; macro < 8; macro++) begin : tile
    logic [31:0] read_data;

    ofe_sram_tile u_wrapper (
      .clk              (clk),
      .rst_n            (rst_n),
      .write_enable     (1'b0),
      .write_address    (8'd0),
      .write_data       (32'd0),
      .read_enable      (1'b0),
      .read_address     (8'd0),
      .read_data        (read_data),
      .bist_enable      (tile_enable),
      .bist_write       (write),
      .bist_read        (read),
      .bist_address     (address[7:0]),
      .bist_write_ones  (write_ones),
      .bist_check       (check),
      .bist_expect_ones (expect_ones),
      .bist_clear       (clear),
      .bist_fail        (fail[7 + macro])
    );
  end

  int passed = 0;
  int failed = 0;

  task automatic expect_true(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %0t: %s", $time, message);
      end
    end
  endtask

  // reference march c- operations of one group: kind 0 write, 1 read; value written or expected
  int          reference_count;
  bit          reference_kind [10 * 512];
  int          reference_address [10 * 512];
  bit          reference_value [10 * 512];

  task automatic build_reference(input int depth);
    reference_count = 0;
    for (int element = 0; element < 6; element++) begin
      for (int step = 0; step < depth; step++) begin
        int location = ((element == 3) || (element == 4)) ? depth - 1 - step : step;
        if (element != 0) begin
          reference_kind[reference_count] = 1'b1;
          reference_address[reference_count] = location;
          reference_value[reference_count] = (element == 2) || (element == 4);
          reference_count++;
        end
        if (element != 5) begin
          reference_kind[reference_count] = 1'b0;
          reference_address[reference_count] = location;
          reference_value[reference_count] = (element == 1) || (element == 3);
          reference_count++;
        end
      end
    end
  endtask

  // bus monitor: operation order, check timing and address range
  int  operation_index;
  int  group_operations [2];
  bit  read_history [2];
  bit  value_history [2];
  int  check_count;
  int  event_count = 0;
  int  cycle = 0;
  int  gated_edges = 0;
  int  clear_count = 0;
  bit  monitor_group;
  bit  line_previous = 1'b0;
  bit  tile_previous = 1'b0;

  always @(posedge dut.bist_clk) begin
    gated_edges++;
  end

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      expect_true(!(line_enable && tile_enable), "both enables high");
      expect_true(!(write && read), "write and read in one cycle");
      expect_true(check == read_history[1], "check is not two cycles after read");
      if (check && read_history[1]) begin
        expect_true(expect_ones == value_history[1], "expect_ones differs from the value read");
        check_count++;
      end
      if (clear) begin
        clear_count++;
      end
      if ((line_enable && !line_previous) || (tile_enable && !tile_previous)) begin
        operation_index = 0;
        monitor_group = tile_enable;
        build_reference(tile_enable ? 256 : 512);
      end
      line_previous = line_enable;
      tile_previous = tile_enable;
      if (write || read) begin
        expect_true(line_enable || tile_enable, "operation without an enable");
        expect_true(tile_enable == monitor_group, "group changed inside a run");
        expect_true(!tile_enable || address < 9'd256, "tile address above 255");
        if (operation_index < reference_count) begin
          expect_true(reference_kind[operation_index] == read && reference_address[operation_index] == address,
                      $sformatf("operation %0d: read %0d address %0d, expected read %0d address %0d", operation_index,
                                read, address, reference_kind[operation_index], reference_address[operation_index]));
          if (write) begin
            expect_true(write_ones == reference_value[operation_index], $sformatf("write value of operation %0d", operation_index));
          end
        end else begin
          expect_true(1'b0, "operation beyond march c-");
        end
        operation_index++;
        group_operations[tile_enable] = operation_index;
      end
      read_history[1] = read_history[0];
      read_history[0] = read;
      value_history[1] = value_history[0];
      value_history[0] = (operation_index > 0 && read) ? reference_value[operation_index - 1] : 1'b0;
      if (event_done) begin
        event_count++;
      end
    end
  end

  // a wrong bit only in the data of the very last read of each group
  bit inject_last = 1'b0;

  always @(posedge clk) begin
    if (inject_last && read && dut.element == 3'd5 && address == (tile_enable ? 9'd255 : 9'd511)) begin
      #1;
      if (tile_enable) begin
        force tile[7].u_wrapper.macro_read_data[0] = 1'b1;
      end else begin
        force line[0].u_wrapper.macro_read_data[0] = 1'b1;
      end
      @(posedge clk);
      #1;
      release tile[7].u_wrapper.macro_read_data[0];
      release line[0].u_wrapper.macro_read_data[0];
    end
  end

  task automatic run(input string name, input logic [14:0] expected_pass);
    int events_before;
    int started;
    events_before = event_count;
    start = 1'b0;
    repeat (5) @(posedge clk);
    #1;
    start = 1'b1;
    started = cycle;
    group_operations[0] = 0;
    group_operations[1] = 0;
    for (int waited = 0; waited < 20000 && event_count == events_before; waited++) begin
      @(posedge clk);
    end
    repeat (3) @(posedge clk);
    expect_true(event_count == events_before + 1, {name, ": one event_done"});
    expect_true(done == 15'h7FFF, $sformatf("%s: done %h", name, done));
    expect_true(pass == expected_pass, $sformatf("%s: pass %h expected %h", name, pass, expected_pass));
    expect_true(group_operations[0] == 10 * 512 && group_operations[1] == 10 * 256,
                $sformatf("%s: %0d line and %0d tile operations", name, group_operations[0], group_operations[1]));
    expect_true(!line_enable && !tile_enable && !write && !read && !check && !clear, {name, ": bus idle at the end"});
    $display("%s: pass %h after %0d cycles", name, pass, cycle - started);
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    check_count = 0;
    read_history[0] = 1'b0;
    read_history[1] = 1'b0;

    // idle: no gated edges
    repeat (10) @(posedge clk);
    gated_edges = 0;
    repeat (100) @(posedge clk);
    expect_true(gated_edges == 0, $sformatf("%0d gated edges while idle", gated_edges));
    expect_true(done == '0 && pass == '0, "results zero after reset");

    run("clean", 15'h7FFF);
    expect_true(check_count == 5 * 512 + 5 * 256, $sformatf("%0d checks", check_count));
    expect_true(clear_count == 2, $sformatf("%0d clears", clear_count));

    // stuck data bits on line macro 3 and tile macro 5
    force line[3].u_wrapper.macro_read_data[5] = 1'b0;
    force tile[5].u_wrapper.macro_read_data[17] = 1'b1;
    run("stuck bits", 15'h7FFF & ~(15'd1 << 3) & ~(15'd1 << 12));
    release line[3].u_wrapper.macro_read_data[5];
    release tile[5].u_wrapper.macro_read_data[17];

    // a stuck bit on the last line macro must not leak into the tile result
    force line[6].u_wrapper.macro_read_data[31] = 1'b1;
    run("line fault only", 15'h7FFF & ~(15'd1 << 6));
    release line[6].u_wrapper.macro_read_data[31];

    // the last check of each group reaches the result
    inject_last = 1'b1;
    run("last read", 15'h7FFF & ~(15'd1 << 0) & ~(15'd1 << 14));
    inject_last = 1'b0;

    run("released", 15'h7FFF);

    // a start held through rst_n starts nothing
    #1;
    rst_n = 1'b0;
    #20;
    rst_n = 1'b1;
    repeat (200) @(posedge clk);
    expect_true(!line_enable && !tile_enable && done == '0, "run after reset with start held");

    // scan_en opens the gate
    gated_edges = 0;
    scan_en = 1'b1;
    repeat (10) @(posedge clk);
    scan_en = 1'b0;
    expect_true(gated_edges >= 9, "scan_en does not open the gate");

    $display("tb_bist: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_bist failed");
    end
    $finish;
  end

endmodule
