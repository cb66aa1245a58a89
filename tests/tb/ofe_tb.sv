`timescale 1ns / 1ps

module ofe_tb;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_COMMIT = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_STREAM_CONFIG = 12'h010;
  localparam logic [11:0] REG_EIGEN_THRESHOLD = 12'h014;
  localparam logic [11:0] REG_SLOT_BASE0 = 12'h018;
  localparam logic [11:0] REG_SLOT_BASE1 = 12'h01C;
  localparam logic [11:0] REG_SLOT_BASE2 = 12'h020;
  localparam logic [11:0] REG_TRACK_CONFIG = 12'h024;
  localparam logic [11:0] REG_OUTLIER_THRESHOLD = 12'h028;
  localparam logic [11:0] REG_W_MINIMUM = 12'h02C;
  localparam logic [11:0] REG_H0 = 12'h030;
  localparam logic [11:0] REG_H2 = 12'h038;
  localparam logic [11:0] REG_LOOP_CYCLES_MAX = 12'h060;
  localparam logic [11:0] REG_FRAME_COUNT = 12'h064;
  localparam logic [11:0] REG_BIST_CONTROL = 12'h070;
  localparam logic [11:0] REG_BIST_STATUS = 12'h074;

  localparam int FRAME_DONE = 0;
  localparam int WRITE_ERROR = 1;
  localparam int READ_ERROR = 2;
  localparam int OVERRUN = 3;
  localparam int BOX_OVERFLOW = 4;
  localparam int SHORT_LINE = 5;
  localparam int LONG_LINE = 6;
  localparam int SHORT_FRAME = 7;
  localparam int LONG_FRAME = 8;
  localparam int UNFRAMED = 9;
  localparam int BIST_DONE = 10;

  localparam logic [31:0] ID_VALUE = 32'h4F46_4531;
  localparam logic [31:0] SLOT_BYTES = 32'h0007_E900;
  localparam logic [31:0] DESCRIPTOR_OFFSET = 32'h0006_2700;
  localparam int DESCRIPTOR_PITCH = 38400;
  localparam int FEATURES = 4800;

  localparam int MARGIN_RECORDS = 160;
  localparam int HOMOGRAPHY_RECORDS = 120;

  localparam int CHECK_NONE = 0;
  localparam int CHECK_CASE = 1;
  localparam int CHECK_STATIC = 2;
  localparam int CHECK_TRACK = 3;

  localparam int ERRORS_NONE = 0;
  localparam int ERRORS_ALL = 1;
  localparam int ERRORS_ANY = 2;

  localparam int TEXTURE_CASE = 0;
  localparam int TEXTURE_BAND = 1;
  localparam int TEXTURE_NOISE = 2;
  localparam int TEXTURE_FLAT = 3;
  localparam int TEXTURE_MARK = 4;
  localparam int TEXTURE_SCENE = 5;
  localparam int TEXTURE_RANDOM = 7;

  // clocks
  real    period_ns = 8.51;
  logic   clk = 1'b0;
  logic   pclk = 1'b0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.51;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #3.3;
    forever begin
      #10.0;
      pclk = ~pclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // design under test
  logic         rst_n = 1'b0;
  logic [15:0]  pix_tdata = '0;
  logic         pix_tvalid = 1'b0;
  logic         pix_tready;
  logic         pix_tuser = 1'b0;
  logic         pix_tlast = 1'b0;
  logic [31:0]  axi_wr_awaddr;
  logic [7:0]   axi_wr_awlen;
  logic [2:0]   axi_wr_awsize;
  logic [1:0]   axi_wr_awburst;
  logic         axi_wr_awvalid;
  logic         axi_wr_awready;
  logic [127:0] axi_wr_wdata;
  logic [15:0]  axi_wr_wstrb;
  logic         axi_wr_wlast;
  logic         axi_wr_wvalid;
  logic         axi_wr_wready;
  logic [1:0]   axi_wr_bresp;
  logic         axi_wr_bvalid;
  logic         axi_wr_bready;
  logic [31:0]  axi_rd_araddr;
  logic [7:0]   axi_rd_arlen;
  logic [2:0]   axi_rd_arsize;
  logic [1:0]   axi_rd_arburst;
  logic         axi_rd_arvalid;
  logic         axi_rd_arready;
  logic [127:0] axi_rd_rdata;
  logic [1:0]   axi_rd_rresp;
  logic         axi_rd_rlast;
  logic         axi_rd_rvalid;
  logic         axi_rd_rready;
  logic [63:0]  res_tdata;
  logic         res_tvalid;
  logic         res_tready;
  logic         res_tlast;
  logic         presetn = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  ofe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pix_tdata      (pix_tdata),
    .pix_tvalid     (pix_tvalid),
    .pix_tready     (pix_tready),
    .pix_tuser      (pix_tuser),
    .pix_tlast      (pix_tlast),
    .axi_wr_awaddr  (axi_wr_awaddr),
    .axi_wr_awlen   (axi_wr_awlen),
    .axi_wr_awsize  (axi_wr_awsize),
    .axi_wr_awburst (axi_wr_awburst),
    .axi_wr_awvalid (axi_wr_awvalid),
    .axi_wr_awready (axi_wr_awready),
    .axi_wr_wdata   (axi_wr_wdata),
    .axi_wr_wstrb   (axi_wr_wstrb),
    .axi_wr_wlast   (axi_wr_wlast),
    .axi_wr_wvalid  (axi_wr_wvalid),
    .axi_wr_wready  (axi_wr_wready),
    .axi_wr_bresp   (axi_wr_bresp),
    .axi_wr_bvalid  (axi_wr_bvalid),
    .axi_wr_bready  (axi_wr_bready),
    .axi_rd_araddr  (axi_rd_araddr),
    .axi_rd_arlen   (axi_rd_arlen),
    .axi_rd_arsize  (axi_rd_arsize),
    .axi_rd_arburst (axi_rd_arburst),
    .axi_rd_arvalid (axi_rd_arvalid),
    .axi_rd_arready (axi_rd_arready),
    .axi_rd_rdata   (axi_rd_rdata),
    .axi_rd_rresp   (axi_rd_rresp),
    .axi_rd_rlast   (axi_rd_rlast),
    .axi_rd_rvalid  (axi_rd_rvalid),
    .axi_rd_rready  (axi_rd_rready),
    .res_tdata      (res_tdata),
    .res_tvalid     (res_tvalid),
    .res_tready     (res_tready),
    .res_tlast      (res_tlast),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  ofe_tb_memory memory (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_wr_awaddr  (axi_wr_awaddr),
    .axi_wr_awlen   (axi_wr_awlen),
    .axi_wr_awsize  (axi_wr_awsize),
    .axi_wr_awburst (axi_wr_awburst),
    .axi_wr_awvalid (axi_wr_awvalid),
    .axi_wr_awready (axi_wr_awready),
    .axi_wr_wdata   (axi_wr_wdata),
    .axi_wr_wstrb   (axi_wr_wstrb),
    .axi_wr_wlast   (axi_wr_wlast),
    .axi_wr_wvalid  (axi_wr_wvalid),
    .axi_wr_wready  (axi_wr_wready),
    .axi_wr_bresp   (axi_wr_bresp),
    .axi_wr_bvalid  (axi_wr_bvalid),
    .axi_wr_bready  (axi_wr_bready),
    .axi_rd_araddr  (axi_rd_araddr),
    .axi_rd_arlen   (axi_rd_arlen),
    .axi_rd_arsize  (axi_rd_arsize),
    .axi_rd_arburst (axi_rd_arburst),
    .axi_rd_arvalid (axi_rd_arvalid),
    .axi_rd_arready (axi_rd_arready),
    .axi_rd_rdata   (axi_rd_rdata),
    .axi_rd_rresp   (axi_rd_rresp),
    .axi_rd_rlast   (axi_rd_rlast),
    .axi_rd_rvalid  (axi_rd_rvalid),
    .axi_rd_rready  (axi_rd_rready)
  );

  // verdict
  string  test_name = "";
  string  phase = "reset";
  int     checks = 0;
  logic   finished = 1'b0;
  longint watchdog_limit = 100000;

  function automatic void fail(string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s: %s (cycle %0d, %0t)", phase, reason, cycle, $realtime);
      $finish;
    end
  endfunction

  function automatic void check(logic condition, string reason);
    checks++;
    if (!condition) begin
      fail(reason);
    end
  endfunction

  function automatic void set_phase(string name);
    phase = name;
    $display("cycle %0d: %s", cycle, name);
  endfunction

  function automatic void pass();
    if (finished) begin
      return;
    end
    if (checks == 0) begin
      fail("no check ran");
      return;
    end
    finished = 1'b1;
    $display("checks %0d in %0d cycles", checks, cycle);
    $display("BENCH PASS");
    $finish;
  endfunction

  always @(posedge clk) begin
    if (deadline >= 0 && cycle > deadline) begin
      fail($sformatf("%s (%0d records, %0d lines)", deadline_reason, records_total, lines_done));
    end
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog after %0d cycles", watchdog_limit));
    end
    if (memory.violation.len() != 0) begin
      fail({"axi: ", memory.violation});
    end
    if (scan_out != 8'h00) begin
      fail($sformatf("scan_out is %02h with scan_en low", scan_out));
    end
  end

  // one timed wait instead of a wake-up every cycle
  task automatic clocks(int count);
    #((real'(count) - 0.5) * period_ns);
    @(posedge clk);
  endtask

  // a wait with a limit, enforced every cycle by the clocked checks above
  longint deadline = -1;
  string  deadline_reason = "";

  function automatic void set_deadline(longint limit, string reason);
    deadline = cycle + limit;
    deadline_reason = reason;
  endfunction

  // apb master, driving on the falling edge of pclk and sampling on the rising edge
  real apb_drive_time = -1.0;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    if ($realtime != apb_drive_time) begin
      @(negedge pclk);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    if (!apb_pready) begin
      fail($sformatf("apb_pready low in the access phase at %03h", address));
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_drive_time = $realtime;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    apb_access(1'b1, address, data, unused, error);
    check(!error, $sformatf("pslverr on a write of %08h to %03h", data, address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'h0, data, error);
    check(!error, $sformatf("pslverr on a read of %03h", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    check(value == expected, $sformatf("register %03h reads %08h, expected %08h", address, value, expected));
  endtask

  function automatic logic [31:0] field_mask(logic [11:0] address);
    case (address)
      REG_IRQ_ENABLE: return 32'h0000_07FF;
      REG_STREAM_CONFIG: return 32'h0000_010F;
      REG_EIGEN_THRESHOLD: return 32'h03FF_FFFF;
      REG_SLOT_BASE0, REG_SLOT_BASE1, REG_SLOT_BASE2: return 32'hFFFF_F000;
      REG_TRACK_CONFIG: return 32'h0000_FF07;
      REG_OUTLIER_THRESHOLD: return 32'h0000_FFFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  // COMMIT reads CONFIGURED alone once the bank has crossed
  task automatic wait_commit();
    logic [31:0] value;
    set_deadline(3000, "COMMIT never read CONFIGURED without COMMIT_PENDING");
    do begin
      read_register(REG_COMMIT, value);
    end while (value != 32'h2);
    deadline = -1;
    checks++;
  endtask

  task automatic commit();
    write_register(REG_COMMIT, 32'h1);
    wait_commit();
  endtask

  // polls STATUS until the bits of mask are set, for up to limit clk cycles
  task automatic wait_status(input logic [31:0] mask, input longint limit, input string name);
    logic [31:0] value;
    set_deadline(limit, {"STATUS never showed ", name});
    read_register(REG_STATUS, value);
    while ((value & mask) != mask) begin
      if (limit > 10000) begin
        clocks(1000);
      end
      read_register(REG_STATUS, value);
    end
    deadline = -1;
    checks++;
  endtask

  task automatic clear_status();
    write_register(REG_STATUS, 32'hFFFF_FFFF);
  endtask

  task automatic expect_irq(input logic level, input string why);
    repeat (3) @(posedge pclk);
    check(irq == level, $sformatf("irq is %0b %s", irq, why));
  endtask

  // resets
  task automatic release_resets();
    clocks(4);
    check(!pix_tready && !res_tvalid && !axi_wr_awvalid && !axi_wr_wvalid && !axi_wr_bready && !axi_rd_arvalid
          && !axi_rd_rready && !apb_pready && !apb_pslverr && !irq, "a port is active while both resets are asserted");
    #(period_ns * 0.37);
    rst_n = 1'b1;
    #7.1;
    presetn = 1'b1;
    clocks(4);
    repeat (3) @(posedge pclk);
  endtask

  // pixel stream
  logic [127:0] frame_words [0:19199];
  int           pixel_shift = 0;
  int           pixel_gap = 1;
  longint       beats_accepted = 0;
  int           lines_done = 0;
  int           frames_started = 0;
  logic         stream_abort = 1'b0;
  event         stream_event;

  function automatic logic [31:0] hash(int texture, int x, int y);
    logic [31:0] h;
    h = 32'(x) * 32'h9E37_79B1 ^ 32'(y) * 32'h85EB_CA77 ^ 32'(texture) * 32'hC2B2_AE3D;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A_2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  // noise textures add coarse 8 x 8 blocks to fine noise in ten-bit samples, and the band is flat from x = 160.
  // The scene keeps the noise up to x = 63 and is a ramp along (3, 1) beyond, whose nearly parallel gradients
  // give descriptors with small exponents. Random bytes are drawn as any sample that a PIXEL_SHIFT of 1
  // rounds to the byte, up to 0xFFFF for 255.
  function automatic logic [15:0] sample(int texture, int x, int y);
    logic [31:0] fine;
    logic [31:0] coarse;
    int          phase;
    case (texture)
      TEXTURE_CASE: begin
        return 16'(frame_words[y * 40 + x / 16][8 * (x % 16) +: 8]) << pixel_shift;
      end
      TEXTURE_FLAT: begin
        return 16'd500;
      end
      TEXTURE_MARK: begin
        return 16'h03FC;
      end
      TEXTURE_RANDOM: begin
        fine = hash(texture, x, y);
        coarse = hash(texture + 100, x, y);
        if (fine[7:0] == 8'd0) begin
          return 16'd0;
        end
        if (fine[7:0] == 8'd255) begin
          return 16'd509 + 16'(coarse[15:0] % 16'd65027);
        end
        return {7'd0, fine[7:0], 1'b0} - 16'(coarse[0]);
      end
      default: begin
        if (texture == TEXTURE_BAND && x >= 160) begin
          return 16'd500;
        end
        if (texture == TEXTURE_SCENE && x >= 64) begin
          phase = (3 * x + y) % 256;
          fine = hash(texture + 200, x, y);
          return 16'(100 + 2 * (phase < 128 ? phase : 256 - phase) + int'(fine[0]));
        end
        fine = hash(texture, x, y);
        coarse = hash(texture + 100, x / 8, y / 8);
        return 16'(fine[8:0] + coarse[9:0] / 2);
      end
    endcase
  endfunction

  // lines queued by the tests go out one beat every pixel_gap cycles, with tlast on beat last_beat
  // (none if negative)
  typedef struct {
    int   texture;
    int   y;
    int   beats;
    int   last_beat;
    logic user;
  } line_t;

  line_t stream_lines [$];
  int    stream_beat = 0;
  int    stream_wait = 0;

  // cycles with a beat offered and pix_tready low, inside a line or before its first beat
  logic  ready_watch = 1'b0;
  int    ready_low_run = 0;
  int    ready_low_longest = 0;
  int    ready_low_inside = 0;
  int    ready_low_between = 0;

  function automatic void ready_watch_start();
    ready_low_run = 0;
    ready_low_longest = 0;
    ready_low_inside = 0;
    ready_low_between = 0;
    ready_watch = 1'b1;
  endfunction

  always @(posedge clk) begin
    if (ready_watch && pix_tvalid && !pix_tready) begin
      ready_low_run++;
      ready_low_inside += int'(stream_beat != 0);
      ready_low_between += int'(stream_beat == 0);
      ready_low_longest = ready_low_run > ready_low_longest ? ready_low_run : ready_low_longest;
    end else begin
      ready_low_run = 0;
    end
    if (pix_tvalid && pix_tready) begin
      beats_accepted++;
      frames_started += int'(pix_tuser);
      stream_beat++;
      if (stream_beat >= stream_lines[0].beats) begin
        void'(stream_lines.pop_front());
        stream_beat = 0;
        lines_done++;
      end
      if (pix_tuser || stream_beat == 0) begin
        ->stream_event;
      end
      stream_wait = pixel_gap - 1;
    end else if (stream_wait > 0) begin
      stream_wait--;
    end
    if (stream_abort) begin
      stream_lines.delete();
      stream_beat = 0;
      stream_wait = 0;
      pix_tvalid <= 1'b0;
    end else if (!pix_tvalid || pix_tready) begin
      if (stream_lines.size() > 0 && stream_wait == 0) begin
        pix_tdata <= sample(stream_lines[0].texture, stream_beat, stream_lines[0].y);
        pix_tuser <= stream_lines[0].user && stream_beat == 0;
        pix_tlast <= stream_beat == stream_lines[0].last_beat;
        pix_tvalid <= 1'b1;
      end else begin
        pix_tvalid <= 1'b0;
      end
    end
  end

  function automatic void queue_line(int texture, int y, int beats, int last_beat, logic user);
    stream_lines.push_back('{texture: texture, y: y, beats: beats, last_beat: last_beat, user: user});
  endfunction

  function automatic void queue_frame(int texture, int rows);
    for (int y = 0; y < rows; y++) begin
      queue_line(texture, y, 640, 639, y == 0);
    end
  endfunction

  task automatic wait_lines(input int count, input longint limit);
    set_deadline(limit, $sformatf("%0d lines sent of %0d", lines_done, count));
    while (lines_done < count) begin
      @(stream_event);
    end
    deadline = -1;
  endtask

  task automatic wait_stream(input longint limit);
    wait_lines(lines_done + stream_lines.size(), limit);
  endtask

  task automatic wait_frame_start(input int count, input longint limit);
    set_deadline(limit, $sformatf("%0d frames started of %0d", frames_started, count));
    while (frames_started < count) begin
      @(stream_event);
    end
    deadline = -1;
  endtask

  // res_mode 0 keeps res_tready high, 1 holds it low and 2 randomises it. Once hold_from records have
  // been taken, res_tready is also low, from the edge that takes the last of them.
  int   res_mode = 0;
  int   hold_from = -1;
  logic res_ready_drive = 1'b1;

  assign res_tready = res_ready_drive && !(hold_from >= 0 && records_total >= hold_from);

  always @(posedge clk) begin
    res_ready_drive <= res_mode == 0 || (res_mode == 2 && $urandom_range(1) == 1);
  end

  // reference pyramid and descriptors of one frame
  logic [7:0]  level0 [0:479][0:639];
  logic [7:0]  level1 [0:239][0:319];
  logic [7:0]  level2 [0:119][0:159];
  logic [63:0] descriptor [0:2][0:59][0:79];
  int          plane [0:479][0:639];
  int          across [0:479][0:319];
  shortint     gradient_x [0:2][0:479][0:639];
  shortint     gradient_y [0:2][0:479][0:639];
  int          eigen_threshold = 32'h1000;

  function automatic logic [7:0] reduce(logic [15:0] value, int shift);
    int s;
    int r;
    s = shift > 8 ? 8 : shift;
    r = (int'(value) + (s > 0 ? 1 << (s - 1) : 0)) >> s;
    return r > 255 ? 8'd255 : 8'(r);
  endfunction

  function automatic int level_pixel(int level, int x, int y);
    int width;
    int height;
    width = 640 >> level;
    height = 480 >> level;
    x = x < 0 ? 0 : (x >= width ? width - 1 : x);
    y = y < 0 ? 0 : (y >= height ? height - 1 : y);
    case (level)
      0: return int'(level0[y][x]);
      1: return int'(level1[y][x]);
      default: return int'(level2[y][x]);
    endcase
  endfunction

  function automatic int bit_length(longint value);
    int length;
    length = 0;
    while (value > 0) begin
      value = value >> 1;
      length++;
    end
    return length;
  endfunction

  function automatic logic [63:0] make_descriptor(int level, int i, int j);
    longint a;
    longint b;
    longint c;
    longint t;
    longint det;
    longint normalized;
    longint reciprocal;
    longint largest;
    longint m_xx;
    longint m_xy;
    longint m_yy;
    int     cx;
    int     cy;
    int     gx;
    int     gy;
    int     width;
    int     height;
    int     row;
    int     column;
    int     length;
    int     magnitude;
    int     exponent;
    a = 0;
    b = 0;
    c = 0;
    cx = (8 * i + 4) >> level;
    cy = (8 * j + 4) >> level;
    width = 640 >> level;
    height = 480 >> level;

    // outside the level one difference of each pair reads the same edge pixel twice
    for (int y = cy - 3; y <= cy + 4; y++) begin
      row = y < 0 ? 0 : (y >= height ? height - 1 : y);
      for (int x = cx - 3; x <= cx + 4; x++) begin
        column = x < 0 ? 0 : (x >= width ? width - 1 : x);
        gx = column == x ? int'(gradient_x[level][row][column]) : 0;
        gy = row == y ? int'(gradient_y[level][row][column]) : 0;
        a += gx * gx;
        b += gx * gy;
        c += gy * gy;
      end
    end
    t = eigen_threshold;
    if (!(a + c > 2 * t && (a - t) * (c - t) > b * b)) begin
      return '0;
    end
    det = a * c - b * b;
    if (det <= 0) begin
      return '0;
    end
    length = bit_length(det);
    normalized = length >= 18 ? det >> (length - 18) : det << (18 - length);
    reciprocal = ((64'sd1 <<< 35) - 1) / normalized;
    largest = a > c ? a : c;
    largest = largest > (b < 0 ? -b : b) ? largest : (b < 0 ? -b : b);
    magnitude = bit_length(largest);
    exponent = 16 + length - magnitude;
    if (exponent < 0 || exponent > 63) begin
      return '0;
    end
    m_xx = (c * reciprocal) >>> (magnitude + 1);
    m_xy = (-b * reciprocal) >>> (magnitude + 1);
    m_yy = (a * reciprocal) >>> (magnitude + 1);
    return {3'b000, 1'b1, 6'(exponent), 18'(m_yy), 18'(m_xy), 18'(m_xx)};
  endfunction

  function automatic void fill_level0(int texture, int shift);
    for (int y = 0; y < 480; y++) begin
      for (int x = 0; x < 640; x++) begin
        level0[y][x] = reduce(sample(texture, x, y), shift);
      end
    end
  endfunction

  // copies a level into plane
  function automatic void load_plane(int level);
    case (level)
      0: begin
        for (int y = 0; y < 480; y++) begin
          for (int x = 0; x < 640; x++) begin
            plane[y][x] = int'(level0[y][x]);
          end
        end
      end
      1: begin
        for (int y = 0; y < 240; y++) begin
          for (int x = 0; x < 320; x++) begin
            plane[y][x] = int'(level1[y][x]);
          end
        end
      end
      default: begin
        for (int y = 0; y < 120; y++) begin
          for (int x = 0; x < 160; x++) begin
            plane[y][x] = int'(level2[y][x]);
          end
        end
      end
    endcase
  endfunction

  // central differences of the level in plane, with edge replication
  function automatic void load_gradients(int level);
    int width;
    int height;
    int up;
    int down;
    int left;
    int right;
    width = 640 >> level;
    height = 480 >> level;
    for (int y = 0; y < height; y++) begin
      up = y > 0 ? y - 1 : 0;
      down = y < height - 1 ? y + 1 : y;
      for (int x = 0; x < width; x++) begin
        left = x > 0 ? x - 1 : 0;
        right = x < width - 1 ? x + 1 : x;
        gradient_x[level][y][x] = shortint'(plane[y][right] - plane[y][left]);
        gradient_y[level][y][x] = shortint'(plane[down][x] - plane[up][x]);
      end
    end
  endfunction

  // the binomial kernel of the level in plane, rows first, then columns, as the next level's values
  function automatic void decimate(int level);
    int width;
    int height;
    int sum;
    int weight [0:4];
    int place [0:4];
    weight = '{1, 4, 6, 4, 1};
    width = 640 >> (level + 1);
    height = 480 >> (level + 1);
    for (int y = 0; y < 2 * height; y++) begin
      for (int x = 0; x < width; x++) begin
        sum = 0;
        for (int k = 0; k < 5; k++) begin
          place[k] = 2 * x + k - 2;
          place[k] = place[k] < 0 ? 0 : (place[k] >= 2 * width ? 2 * width - 1 : place[k]);
          sum += weight[k] * plane[y][place[k]];
        end
        across[y][x] = sum;
      end
    end
    for (int y = 0; y < height; y++) begin
      for (int k = 0; k < 5; k++) begin
        place[k] = 2 * y + k - 2;
        place[k] = place[k] < 0 ? 0 : (place[k] >= 2 * height ? 2 * height - 1 : place[k]);
      end
      for (int x = 0; x < width; x++) begin
        sum = 128;
        for (int k = 0; k < 5; k++) begin
          sum += weight[k] * across[place[k]][x];
        end
        if (level == 0) begin
          level1[y][x] = 8'(sum >> 8);
        end else begin
          level2[y][x] = 8'(sum >> 8);
        end
      end
    end
  endfunction

  // levels 1 and 2 of level0, their gradients and every descriptor
  function automatic void build_pyramid();
    for (int level = 0; level < 3; level++) begin
      load_plane(level);
      load_gradients(level);
      if (level < 2) begin
        decimate(level);
      end
      for (int j = 0; j < 60; j++) begin
        for (int i = 0; i < 80; i++) begin
          descriptor[level][j][i] = make_descriptor(level, i, j);
        end
      end
    end
  endfunction

  function automatic logic level_valid(int level, int i, int j);
    return descriptor[level][j][i][60];
  endfunction

  function automatic logic feature_valid(int i, int j);
    return level_valid(0, i, j) && level_valid(1, i, j) && level_valid(2, i, j);
  endfunction

  // reference tracking of the bench's own scenes, against the previous pyramid below
  logic [7:0] previous0 [0:479][0:639];
  logic [7:0] previous1 [0:239][0:319];
  logic [7:0] previous2 [0:119][0:159];

  function automatic int previous_pixel(int level, int x, int y);
    int width;
    int height;
    width = 640 >> level;
    height = 480 >> level;
    x = x < 0 ? 0 : (x >= width ? width - 1 : x);
    y = y < 0 ? 0 : (y >= height ? height - 1 : y);
    case (level)
      0: return int'(previous0[y][x]);
      1: return int'(previous1[y][x]);
      default: return int'(previous2[y][x]);
    endcase
  endfunction

  // moves the content of a level-0 block by (dx, dy) pixels, which must not be negative so that every
  // pixel is read before it is overwritten
  function automatic void move_block(int x0, int x1, int y0, int y1, int dx, int dy);
    for (int y = y0; y < y1; y++) begin
      for (int x = x0; x < x1; x++) begin
        level0[y][x] = 8'(level_pixel(0, x + dx, y + dy));
      end
    end
  endfunction

  function automatic longint sat16(longint value);
    return value > 32767 ? 32767 : (value < -32768 ? -32768 : value);
  endfunction

  function automatic longint absolute(longint value);
    return value < 0 ? -value : value;
  endfunction

  function automatic longint floor_divide(longint dividend, longint divisor);
    longint quotient;
    quotient = dividend / divisor;
    if (dividend % divisor != 0 && (dividend < 0) != (divisor < 0)) begin
      quotient--;
    end
    return quotient;
  endfunction

  function automatic longint shift_by(longint value, int count);
    return count >= 0 ? value >>> count : value <<< -count;
  endfunction

  // the homography's displacement at the feature's level-0 centre, from the registers last written
  function automatic logic predict(int i, int j, output longint d0x, output longint d0y);
    longint h [0:8];
    longint x;
    longint y;
    longint u;
    longint v;
    longint w;
    longint minimum;
    for (int k = 0; k < 9; k++) begin
      h[k] = longint'($signed(written[REG_H0[6:2] + k]));
    end
    x = 8 * i + 4;
    y = 8 * j + 4;
    u = h[0] * x + h[1] * y + h[2];
    v = h[3] * x + h[4] * y + h[5];
    w = ((h[6] * x + h[7] * y) >>> 8) + h[8];
    minimum = longint'($signed(written[REG_W_MINIMUM[6:2]]));
    d0x = 0;
    d0y = 0;
    if (w < (minimum > 1 ? minimum : 1)) begin
      return 1'b0;
    end
    d0x = sat16(floor_divide(64 * u, w) - 64 * x);
    d0y = sat16(floor_divide(64 * v, w) - 64 * y);
    return 1'b1;
  endfunction

  // one level of the iteration, from the start displacement (dx, dy)
  function automatic int track_level(int level, int i, int j, inout longint dx, inout longint dy, inout logic clamped);
    logic [63:0] entry;
    longint      m_xx;
    longint      m_xy;
    longint      m_yy;
    longint      base_x;
    longint      base_y;
    longint      ex;
    longint      ey;
    longint      h0;
    longint      h1;
    longint      residual;
    longint      delta_x;
    longint      delta_y;
    int          shift;
    int          cx;
    int          cy;
    int          px;
    int          py;
    int          qx;
    int          qy;
    int          fx;
    int          fy;
    int          iterations;
    int          epsilon;
    entry = descriptor[level][j][i];
    if (!entry[60]) begin
      return 0;
    end
    m_xx = longint'($signed(entry[17:0]));
    m_xy = longint'($signed(entry[35:18]));
    m_yy = longint'($signed(entry[53:36]));
    shift = int'(entry[59:54]) - 3;
    cx = (8 * i + 4) >> level;
    cy = (8 * j + 4) >> level;
    base_x = dx >>> 6;
    base_y = dy >>> 6;
    epsilon = int'(written[REG_TRACK_CONFIG[6:2]][15:8]);
    iterations = 0;
    while (iterations < stream_iter_max) begin
      fx = int'(dx & 63);
      fy = int'(dy & 63);
      ex = 0;
      ey = 0;
      for (int y = 0; y < 8; y++) begin
        for (int x = 0; x < 8; x++) begin
          px = cx - 3 + x;
          py = cy - 3 + y;
          qx = px + int'(dx >>> 6);
          qy = py + int'(dy >>> 6);
          h0 = previous_pixel(level, qx, qy) * (64 - fx) + previous_pixel(level, qx + 1, qy) * fx;
          h1 = previous_pixel(level, qx, qy + 1) * (64 - fx) + previous_pixel(level, qx + 1, qy + 1) * fx;
          residual = 16 * level_pixel(level, px, py) - ((h0 * (64 - fy) + h1 * fy + 128) >>> 8);
          ex += residual * (level_pixel(level, px + 1, py) - level_pixel(level, px - 1, py));
          ey += residual * (level_pixel(level, px, py + 1) - level_pixel(level, px, py - 1));
        end
      end
      delta_x = sat16(shift_by(m_xx * ex + m_xy * ey, shift));
      delta_y = sat16(shift_by(m_xy * ex + m_yy * ey, shift));
      dx = sat16(dx + delta_x);
      dy = sat16(dy + delta_y);
      if ((dx >>> 6) < base_x - 8 || (dx >>> 6) > base_x + 8) begin
        dx = ((dx >>> 6) < base_x - 8 ? base_x - 8 : base_x + 8) * 64;
        clamped = 1'b1;
      end
      if ((dy >>> 6) < base_y - 8 || (dy >>> 6) > base_y + 8) begin
        dy = ((dy >>> 6) < base_y - 8 ? base_y - 8 : base_y + 8) * 64;
        clamped = 1'b1;
      end
      iterations++;
      if (absolute(delta_x) < epsilon && absolute(delta_y) < epsilon) begin
        break;
      end
    end
    return iterations;
  endfunction

  // the record of feature (i, j) without errors
  function automatic logic [63:0] expected_track(int i, int j);
    longint d0x;
    longint d0y;
    longint dx;
    longint dy;
    longint residual;
    logic   predicted;
    logic   clamped;
    logic   outlying;
    int     iterations [0:2];
    predicted = predict(i, j, d0x, d0y);
    dx = d0x >>> 2;
    dy = d0y >>> 2;
    clamped = 1'b0;
    for (int level = 2; level >= 0; level--) begin
      iterations[level] = track_level(level, i, j, dx, dy, clamped);
      if (level > 0) begin
        dx = sat16(2 * dx);
        dy = sat16(2 * dy);
      end
    end
    residual = absolute(dx - d0x) + absolute(dy - d0y);
    outlying = feature_valid(i, j) && predicted
               && (clamped || residual > longint'(written[REG_OUTLIER_THRESHOLD[6:2]][15:0]));
    return {5'b0, 1'b0, !predicted, clamped, outlying, feature_valid(i, j), 3'(iterations[0]), 3'(iterations[1]),
            3'(iterations[2]), 6'(j), 7'(i), 16'(sat16(-dy)), 16'(sat16(-dx))};
  endfunction

  // a record as it reads with the error bit, which also clears valid and outlying
  function automatic logic [63:0] marked(logic [63:0] record);
    return {record[63:59], 1'b1, record[57:56], 2'b00, record[53:0]};
  endfunction

  // bench memory access
  function automatic logic [7:0] dram_byte(logic [31:0] address);
    logic [127:0] word;
    word = memory.mem[address[21:4]];
    return word[8 * address[3:0] +: 8];
  endfunction

  function automatic logic [31:0] level_address(logic [31:0] base, int level, int x, int y);
    case (level)
      0: return base + 32'(640 * y + x);
      1: return base + 32'h4B000 + 32'(320 * y + x);
      default: return base + 32'h5DC00 + 32'(160 * y + x);
    endcase
  endfunction

  // sixteen pixels of a reference level row from column x on
  function automatic logic [127:0] level_word(int level, int x, int y);
    logic [127:0] word;
    for (int k = 0; k < 16; k++) begin
      case (level)
        0: word[8 * k +: 8] = level0[y][x + k];
        1: word[8 * k +: 8] = level1[y][x + k];
        default: word[8 * k +: 8] = level2[y][x + k];
      endcase
    end
    return word;
  endfunction

  // every row of a level is a whole number of 16-byte words
  function automatic void preload_slot(logic [31:0] base);
    logic [31:0] address;
    for (int level = 0; level < 3; level++) begin
      for (int y = 0; y < (480 >> level); y++) begin
        for (int x = 0; x < (640 >> level); x += 16) begin
          address = level_address(base, level, x, y);
          memory.mem[address[21:4]] = level_word(level, x, y);
        end
      end
    end
  endfunction

  // compares the pyramid rows and descriptor rows that level-0 rows below rows0 determine
  function automatic void check_slot(logic [31:0] base, int rows0, string name);
    int           rows [0:2];
    int           needed;
    logic [31:0]  address;
    logic [127:0] expected;
    logic [127:0] stored;
    rows[0] = rows0;
    rows[1] = rows0 >= 480 ? 240 : (rows0 - 1) / 2;
    rows[2] = rows[1] >= 240 ? 120 : (rows[1] - 1) / 2;
    for (int level = 0; level < 3; level++) begin
      for (int y = 0; y < rows[level]; y++) begin
        for (int x = 0; x < (640 >> level); x += 16) begin
          address = level_address(base, level, x, y);
          expected = level_word(level, x, y);
          stored = memory.mem[address[21:4]];
          if (stored != expected) begin
            for (int k = 0; k < 16; k++) begin
              if (stored[8 * k +: 8] != expected[8 * k +: 8]) begin
                fail($sformatf("%s level %0d pixel (%0d, %0d) is %0d in DRAM, expected %0d", name, level, x + k, y,
                               stored[8 * k +: 8], expected[8 * k +: 8]));
                return;
              end
            end
          end
        end
      end
    end
    for (int level = 0; level < 3; level++) begin
      for (int j = 0; j < 60; j++) begin
        needed = level == 0 ? 8 * j + 9 : (level == 1 ? 4 * j + 7 : 2 * j + 6);
        needed = needed > (479 >> level) ? (479 >> level) : needed;
        if (needed >= rows[level]) begin
          break;
        end
        for (int i = 0; i < 80; i++) begin
          address = base + DESCRIPTOR_OFFSET + 32'(DESCRIPTOR_PITCH * level + 8 * (80 * j + i));
          stored = memory.mem[address[21:4]];
          if (stored[64 * address[3] +: 64] != descriptor[level][j][i]) begin
            fail($sformatf("%s level %0d descriptor (%0d, %0d) is %016h in DRAM, expected %016h", name, level, i, j,
                           stored[64 * address[3] +: 64], descriptor[level][j][i]));
            return;
          end
        end
      end
    end
    checks++;
  endfunction

  function automatic void set_regions(logic [31:0] base0, logic [31:0] base1, logic [31:0] base2);
    memory.region_low[0] = base0;
    memory.region_high[0] = base0 + SLOT_BYTES;
    memory.region_low[1] = base1;
    memory.region_high[1] = base1 + SLOT_BYTES;
    memory.region_low[2] = base2;
    memory.region_high[2] = base2 + SLOT_BYTES;
    memory.region_count = 3;
  endfunction

  // result stream
  logic [63:0] expected_records [0:FEATURES-1];
  int          expected_count = 0;
  int          record_check = CHECK_NONE;
  int          error_policy [0:7];
  int          records_total = 0;
  int          frame_position = 0;
  int          frames_done = 0;
  logic        record_error [0:3][0:FEATURES-1];
  logic        loose [0:FEATURES-1];
  real         record_time [0:3][0:FEATURES-1];
  longint      feature_cycle [0:FEATURES-1];
  int          features_seen = 0;
  logic        frame_error = 1'b0;
  event        record_event;
  logic        held_valid = 1'b0;
  logic [63:0] held_data = '0;
  logic        held_last = 1'b0;
  int          stream_iter_max = 5;

  // reference clustering of the outlying cells
  int          cluster_above [0:79];
  int          cluster_left = -1;
  logic        box_open [0:31];
  int          box_first_column [0:31];
  int          box_last_column [0:31];
  int          box_first_row [0:31];
  int          box_last_row [0:31];
  int          box_cells [0:31];
  longint      box_flow_x [0:31];
  longint      box_flow_y [0:31];
  logic        box_overflow = 1'b0;
  int          box_next = 0;
  logic        box_second = 1'b0;
  int          boxes_sent = 0;

  function automatic void cluster_clear();
    for (int k = 0; k < 80; k++) begin
      cluster_above[k] = -1;
    end
    for (int k = 0; k < 32; k++) begin
      box_open[k] = 1'b0;
    end
    cluster_left = -1;
    box_overflow = 1'b0;
    box_next = 0;
    box_second = 1'b0;
    boxes_sent = 0;
  endfunction

  function automatic void box_join(int box, int i, int j, longint flow_x, longint flow_y);
    box_first_column[box] = i < box_first_column[box] ? i : box_first_column[box];
    box_last_column[box] = i > box_last_column[box] ? i : box_last_column[box];
    box_first_row[box] = j < box_first_row[box] ? j : box_first_row[box];
    box_last_row[box] = j > box_last_row[box] ? j : box_last_row[box];
    box_cells[box]++;
    box_flow_x[box] += flow_x;
    box_flow_y[box] += flow_y;
  endfunction

  function automatic void cluster_cell(int i, int j, logic outlying, longint flow_x, longint flow_y);
    int up;
    int left;
    int box;
    int low;
    int high;
    int best;
    int distance;
    int dx;
    int dy;
    if (i == 0) begin
      cluster_left = -1;
    end
    if (!outlying) begin
      cluster_above[i] = -1;
      cluster_left = -1;
      return;
    end
    up = cluster_above[i];
    left = cluster_left;
    if (up < 0 && left < 0) begin
      box = -1;
      for (int k = 0; k < 32; k++) begin
        if (!box_open[k]) begin
          box = k;
          break;
        end
      end
      if (box >= 0) begin
        box_open[box] = 1'b1;
        box_first_column[box] = i;
        box_last_column[box] = i;
        box_first_row[box] = j;
        box_last_row[box] = j;
        box_cells[box] = 0;
        box_flow_x[box] = 0;
        box_flow_y[box] = 0;
      end else begin
        best = 1 << 30;
        for (int k = 0; k < 32; k++) begin
          dx = box_first_column[k] - i > i - box_last_column[k] ? box_first_column[k] - i : i - box_last_column[k];
          dy = box_first_row[k] - j > j - box_last_row[k] ? box_first_row[k] - j : j - box_last_row[k];
          distance = (dx > 0 ? dx : 0) + (dy > 0 ? dy : 0);
          if (distance < best) begin
            best = distance;
            box = k;
          end
        end
        box_overflow = 1'b1;
      end
    end else if (up < 0 || left < 0 || up == left) begin
      box = up >= 0 ? up : left;
    end else begin
      low = up < left ? up : left;
      high = up < left ? left : up;
      box_first_column[low] = box_first_column[high] < box_first_column[low] ? box_first_column[high] : box_first_column[low];
      box_last_column[low] = box_last_column[high] > box_last_column[low] ? box_last_column[high] : box_last_column[low];
      box_first_row[low] = box_first_row[high] < box_first_row[low] ? box_first_row[high] : box_first_row[low];
      box_last_row[low] = box_last_row[high] > box_last_row[low] ? box_last_row[high] : box_last_row[low];
      box_cells[low] += box_cells[high];
      box_flow_x[low] += box_flow_x[high];
      box_flow_y[low] += box_flow_y[high];
      box_open[high] = 1'b0;
      for (int k = 0; k < 80; k++) begin
        if (cluster_above[k] == high) begin
          cluster_above[k] = low;
        end
      end
      box = low;
    end
    box_join(box, i, j, flow_x, flow_y);
    cluster_above[i] = box;
    cluster_left = box;
  endfunction

  function automatic int open_boxes();
    int count;
    count = 0;
    for (int k = 0; k < 32; k++) begin
      count += int'(box_open[k]);
    end
    return count;
  endfunction

  function automatic logic [63:0] expected_static(int i, int j);
    logic [2:0] level2;
    logic [2:0] level1;
    logic [2:0] level0;
    level2 = {2'b00, level_valid(2, i, j)};
    level1 = {2'b00, level_valid(1, i, j)};
    level0 = {2'b00, level_valid(0, i, j)};
    return {9'b0, feature_valid(i, j), level0, level1, level2, 6'(j), 7'(i), 32'h0};
  endfunction

  function automatic void feature_record(logic [63:0] data, logic last);
    int          i;
    int          j;
    int          frame;
    logic        error;
    logic        compare;
    logic [63:0] expected;
    i = frame_position % 80;
    j = frame_position / 80;
    frame = frames_done > 3 ? 3 : frames_done;
    error = data[58];
    if (data[63:62] != 2'b00 || last) begin
      fail($sformatf("record %0d of frame %0d is %016h (tlast %0b), expected a feature record", frame_position, frames_done, data, last));
      return;
    end
    if (data[38:32] != 7'(i) || data[44:39] != 6'(j)) begin
      fail($sformatf("record %0d of frame %0d names cell (%0d, %0d), expected (%0d, %0d)", frame_position, frames_done,
                     data[38:32], data[44:39], i, j));
      return;
    end
    if (data[61:59] != 3'b000 || (data[54] && error) || (data[55] && (!data[54] || data[57]))
        || (data[54] && !data[57] && data[56] && !data[55])
        || data[47:45] > 3'(stream_iter_max) || data[50:48] > 3'(stream_iter_max) || data[53:51] > 3'(stream_iter_max)) begin
      fail($sformatf("feature record %016h of frame %0d breaks the record rules", data, frames_done));
      return;
    end
    record_error[frame][frame_position] = error;
    record_time[frame][frame_position] = $realtime;
    frame_error = frame_error | error;
    if (frames_done == 0) begin
      feature_cycle[frame_position] = cycle;
      features_seen = frame_position + 1;
    end
    compare = 1'b0;
    expected = '0;
    if (record_check == CHECK_CASE && frames_done == 0) begin
      compare = frame_position < expected_count;
      expected = expected_records[compare ? frame_position : 0];
    end else if (record_check == CHECK_STATIC) begin
      compare = 1'b1;
      expected = expected_static(i, j);
    end else if (record_check == CHECK_TRACK && frames_done == 0) begin
      compare = 1'b1;
      expected = expected_track(i, j);
    end
    expected = error ? marked(expected) : expected;
    if (compare && !loose[frame_position] && data != expected) begin
      fail($sformatf("feature record %0d (%0d, %0d) of frame %0d is %016h, expected %016h", frame_position, i, j,
                     frames_done, data, expected));
      return;
    end
    if (error && error_policy[frame] == ERRORS_NONE) begin
      fail($sformatf("feature record %016h of frame %0d carries the error bit", data, frames_done));
      return;
    end
    if (!error && error_policy[frame] == ERRORS_ALL) begin
      fail($sformatf("feature record %016h of frame %0d lacks the error bit", data, frames_done));
      return;
    end
    cluster_cell(i, j, data[55], longint'($signed(data[15:0])), longint'($signed(data[31:16])));
    frame_position++;
    checks++;
  endfunction

  function automatic void box_record(logic [63:0] data, logic last);
    int box;
    while (box_next < 32 && !box_open[box_next]) begin
      box_next++;
    end
    if (last || box_next >= 32) begin
      fail($sformatf("box record %016h of frame %0d is not expected", data, frames_done));
      return;
    end
    box = box_next;
    if (!box_second) begin
      if (data[63:62] != 2'b10 || data[61:57] != 5'(box) || data[56:50] != 7'(box_first_column[box])
          || data[49:43] != 7'(box_last_column[box]) || data[42:37] != 6'(box_first_row[box])
          || data[36:31] != 6'(box_last_row[box]) || data[30:18] != 13'(box_cells[box]) || data[17:0] != '0) begin
        fail($sformatf("box record %016h of frame %0d, expected box %0d columns %0d to %0d rows %0d to %0d with %0d cells",
                       data, frames_done, box, box_first_column[box], box_last_column[box], box_first_row[box],
                       box_last_row[box], box_cells[box]));
        return;
      end
      box_second = 1'b1;
    end else begin
      if (data[63:62] != 2'b11 || data[61:31] != 31'(box_flow_x[box]) || data[30:0] != 31'(box_flow_y[box])) begin
        fail($sformatf("box record %016h of frame %0d, expected box %0d flow sums %0d and %0d", data, frames_done, box,
                       box_flow_x[box], box_flow_y[box]));
        return;
      end
      box_second = 1'b0;
      box_next++;
      boxes_sent++;
    end
    checks++;
  endfunction

  function automatic void summary_record(logic [63:0] data, logic last);
    logic [63:0] expected;
    expected = {2'b01, 30'h0, 16'(frames_done), 8'h0, frame_error, box_overflow, 6'(open_boxes())};
    if (boxes_sent != open_boxes() || box_second) begin
      fail($sformatf("summary record %016h of frame %0d after %0d of %0d boxes", data, frames_done, boxes_sent, open_boxes()));
      return;
    end
    if (data != expected || !last) begin
      fail($sformatf("summary record %016h (tlast %0b) of frame %0d, expected %016h", data, last, frames_done, expected));
      return;
    end
    frames_done++;
    frame_position = 0;
    frame_error = 1'b0;
    cluster_clear();
    checks++;
  endfunction

  function automatic void take_record(logic [63:0] data, logic last);
    records_total++;
    if (model_check) begin
      model_record(data, last);
    end
    if (frame_position < FEATURES) begin
      feature_record(data, last);
    end else if (data[63:62] == 2'b01 && !box_second) begin
      summary_record(data, last);
    end else begin
      box_record(data, last);
    end
  endfunction

  // clears the record bookkeeping after rst_n, whose frames restart from zero
  function automatic void restart_records();
    records_total = 0;
    frame_position = 0;
    frames_done = 0;
    frame_error = 1'b0;
    features_seen = 0;
    cluster_clear();
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      if (held_valid && (!res_tvalid || res_tdata != held_data || res_tlast != held_last)) begin
        fail($sformatf("result record %016h changed or withdrawn before res_tready", held_data));
      end
      held_valid <= res_tvalid && !res_tready;
      held_data <= res_tdata;
      held_last <= res_tlast;
      if (res_tvalid && res_tready) begin
        take_record(res_tdata, res_tlast);
        ->record_event;
      end
    end
  end

  task automatic wait_records(input int count, input longint limit, input string name);
    set_deadline(limit, $sformatf("fewer than %0d records after %0d cycles, waiting for %s", count, limit, name));
    while (records_total < count) begin
      @(record_event);
    end
    deadline = -1;
  endtask

  // case files
  logic [31:0] case_facts [0:4];
  logic [43:0] case_writes [0:255];
  logic [31:0] written [0:31];
  int          case_rows = 0;

  function automatic void require_file(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"missing case file ", path});
      return;
    end
    $fclose(handle);
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    require_file({folder, "case.hex"});
    require_file({folder, "registers.hex"});
    require_file({folder, "frame.hex"});
    require_file({folder, "expected.hex"});
    require_file({folder, "previous.hex"});
    $readmemh({folder, "case.hex"}, case_facts);
    $readmemh({folder, "frame.hex"}, frame_words);
    $readmemh({folder, "expected.hex"}, expected_records);
    memory.load_previous({folder, "previous.hex"}, 32'h0030_0000);
    case_rows = int'(case_facts[0]);
    expected_count = int'(case_facts[1]);
    check(case_rows > 0 && case_rows <= 480 && expected_count > 0 && expected_count <= FEATURES,
          $sformatf("case %s holds %0d rows and %0d records", name, case_rows, expected_count));
  endtask

  // performs the writes of a registers file, remembering each value
  task automatic write_file_registers(input string path);
    logic [11:0] address;
    require_file(path);
    for (int k = 0; k < 256; k++) begin
      case_writes[k] = {12'hFFF, 32'h0};
    end
    $readmemh(path, case_writes);
    for (int k = 0; k < 256; k++) begin
      address = case_writes[k][43:32];
      if (address == 12'hFFF) begin
        return;
      end
      write_register(address, case_writes[k][31:0]);
      written[address[6:2]] = case_writes[k][31:0];
    end
    fail({"no end line in ", path});
  endtask

  function automatic void defaults_written();
    for (int k = 0; k < 32; k++) begin
      written[k] = '0;
    end
    written[REG_EIGEN_THRESHOLD[6:2]] = 32'h1000;
    written[REG_TRACK_CONFIG[6:2]] = 32'h0405;
    written[REG_OUTLIER_THRESHOLD[6:2]] = 32'h0080;
    written[REG_W_MINIMUM[6:2]] = 32'h8000;
    written[REG_H0[6:2]] = 32'h0001_0000;
    written[REG_H0[6:2] + 4] = 32'h0001_0000;
    written[REG_H0[6:2] + 8] = 32'h0001_0000;
  endfunction

  function automatic int count_expected(int bit_index);
    int count;
    count = 0;
    for (int k = 0; k < expected_count; k++) begin
      count += int'(expected_records[k][bit_index]);
    end
    return count;
  endfunction

  // level 0 of the first rows of a case frame in slot 0
  function automatic void check_case_level0(int rows);
    for (int y = 0; y < rows; y++) begin
      for (int x = 0; x < 640; x++) begin
        level0[y][x] = frame_words[y * 40 + x / 16][8 * (x % 16) +: 8];
      end
    end
    for (int y = 0; y < rows; y++) begin
      for (int x = 0; x < 640; x++) begin
        if (dram_byte(32'h0010_0000 + 32'(640 * y + x)) != level0[y][x]) begin
          fail($sformatf("slot 0 level 0 pixel (%0d, %0d) is %0d, expected %0d", x, y,
                         dram_byte(32'h0010_0000 + 32'(640 * y + x)), level0[y][x]));
          return;
        end
      end
    end
    checks++;
  endfunction

  task automatic start_case(input string name, input longint limit);
    watchdog_limit = limit;
    load_case(name);
    release_resets();
    configure_case(name);
  endtask

  task automatic configure_case(input string name);
    set_phase("configuration");
    defaults_written();
    write_file_registers({"tests/cases/", name, "/registers.hex"});
    pixel_shift = int'(written[REG_STREAM_CONFIG[6:2]][3:0]);
    stream_iter_max = written[REG_TRACK_CONFIG[6:2]][2:0] == 3'd0 ? 1 :
                      (written[REG_TRACK_CONFIG[6:2]][2:0] > 3'd5 ? 5 : int'(written[REG_TRACK_CONFIG[6:2]][2:0]));
    check(written[REG_STREAM_CONFIG[6:2]][8], "case does not set PREVIOUS_VALID");
    set_regions(written[REG_SLOT_BASE0[6:2]], written[REG_SLOT_BASE1[6:2]], written[REG_SLOT_BASE2[6:2]]);
    commit();
    record_check = CHECK_CASE;
  endtask

  // the model's count of outlying and clamped features in its records
  function automatic void check_case_counts(string name);
    check(count_expected(55) == int'(case_facts[3]) && count_expected(56) == int'(case_facts[4]),
          $sformatf("case %s expects %0d outlying and %0d clamped records but case.hex says %0d and %0d", name,
                    count_expected(55), count_expected(56), case_facts[3], case_facts[4]));
  endfunction

  // read data bits that change from one beat to the next, counted in the throughput window
  logic         window_open = 1'b0;
  longint       read_bits_changed = 0;
  logic [127:0] read_data_last = '0;

  always @(posedge clk) begin
    if (axi_rd_rvalid && axi_rd_rready) begin
      read_bits_changed += window_open ? longint'($countones(axi_rd_rdata ^ read_data_last)) : 0;
      read_data_last <= axi_rd_rdata;
    end
  end

  // throughput runs
  task automatic run_throughput(input logic virus);
    string       name;
    longint      first;
    longint      last;
    longint      reads;
    longint      writes;
    int          count;
    int          per_feature;
    int          toggle_pct;
    logic [31:0] loop_cycles;
    name = virus ? "virus" : "workload";
    start_case(name, 200000);
    check_case_counts(name);
    if (!virus) begin
      // an ITER_MAX of 7 acts as the case's 5
      write_register(REG_TRACK_CONFIG, written[REG_TRACK_CONFIG[6:2]] | 32'h7);
      commit();
    end
    set_phase("stream");
    queue_frame(TEXTURE_CASE, case_rows);
    wait_records(1, 120000, "the first record");
    first = cycle;
    reads = memory.read_handshakes;
    writes = memory.write_handshakes;
    window_open = 1'b1;
    $display("FIGURE track_start_ns %0d", longint'($realtime));
    if (!virus) begin
      pixel_gap = 6;
      set_phase("commit during tracking");
      write_register(REG_H2, written[REG_H2[6:2]] + 32'h0004_0000);
      commit();
    end
    set_phase("tracking window");
    clocks(int'(first + 40000 - cycle));
    count = features_seen;
    last = feature_cycle[count - 1];
    reads = memory.read_handshakes - reads;
    writes = memory.write_handshakes - writes;
    window_open = 1'b0;
    toggle_pct = int'((read_bits_changed * 100 + reads * 64) / (reads * 128));
    check(count >= 2, $sformatf("only %0d records in 40000 cycles", count));
    check(memory.region_write_bursts[1] == 0 && memory.region_write_bursts[2] == 0,
          "the first frame wrote outside slot 0");
    check(memory.region_read_bursts[1] == 0, "tracking of the first frame read slot 1");
    check_case_level0(8 * ((count - 1) / 80) + 10);
    set_phase("figures");
    read_register(REG_LOOP_CYCLES_MAX, loop_cycles);
    $display("records %0d, compared %0d", count, count < expected_count ? count : expected_count);
    $display("FIGURE loop_cycles %0d", loop_cycles);
    check(loop_cycles[31:5] == '0 && loop_cycles >= 1 && loop_cycles <= 10,
          $sformatf("LOOP_CYCLES_MAX is %0d", loop_cycles));
    $display("FIGURE axi_read_toggle_pct %0d", toggle_pct);
    per_feature = int'((last - first + longint'(count) - 2) / longint'(count - 1));
    if (virus) begin
      $display("FIGURE axi_read_busy_pct %0d", (reads * 100 + 20000) / 40000);
      $display("FIGURE axi_write_busy_pct %0d", (writes * 100 + 20000) / 40000);
      $display("FIGURE virus_cycles_per_feature %0d", per_feature);
      check(toggle_pct >= 70, $sformatf("only %0d%% of the read data bits change from beat to beat", toggle_pct));
    end else begin
      $display("FIGURE cycles_per_feature %0d", per_feature);
      check(per_feature <= 420, $sformatf("%0d cycles a feature", per_feature));
    end
  endtask

  // LOOP_CYCLES_MAX over a stretch of unclamped features, then also over the clamped ones
  task automatic run_margin();
    int          first;
    int          last;
    int          run_first;
    int          run_last;
    logic [31:0] loop_unclamped;
    logic [31:0] loop_all;
    logic [31:0] cleared;
    start_case("margin", 200000);
    check_case_counts("margin");
    check(count_expected(56) > 0 && count_expected(55) >= count_expected(56), "margin case has no clamped outlying feature");
    check(count_expected(54) > count_expected(55), "margin case has no valid feature that is tracked without an outlier");
    run_first = 0;
    run_last = -1;
    first = 0;
    for (int k = 0; k <= MARGIN_RECORDS; k++) begin
      if (k == MARGIN_RECORDS || expected_records[k][56]) begin
        last = k - 1;
        if (last - first > run_last - run_first) begin
          run_first = first;
          run_last = last;
        end
        first = k + 1;
      end
    end
    check(run_first > 0 && run_last - run_first >= 16, $sformatf("margin case has no stretch of unclamped features after a clamped one (%0d to %0d)", run_first, run_last));

    // rows for grid rows 0 and 1 alone, so that the engine is idle after them
    set_phase("stream");
    queue_frame(TEXTURE_CASE, 40);
    wait_records(run_first + 1, 300000, "the first record of the unclamped stretch");
    write_register(REG_LOOP_CYCLES_MAX, 32'h0);
    wait_records(run_last - 3, 300000, "the end of the unclamped stretch");
    read_register(REG_LOOP_CYCLES_MAX, loop_unclamped);
    wait_records(MARGIN_RECORDS, 200000, "two grid rows");
    set_phase("loop after clamping");
    repeat (20) @(posedge pclk);
    read_register(REG_LOOP_CYCLES_MAX, loop_all);
    $display("FIGURE loop_cycles %0d", loop_all);
    check(loop_unclamped >= 1 && loop_unclamped <= 10 && loop_all == loop_unclamped,
          $sformatf("LOOP_CYCLES_MAX %0d over unclamped features and %0d with clamped ones", loop_unclamped, loop_all));
    write_register(REG_LOOP_CYCLES_MAX, 32'h0);
    clocks(200);
    repeat (20) @(posedge pclk);
    read_register(REG_LOOP_CYCLES_MAX, cleared);
    check(cleared == 0, $sformatf("LOOP_CYCLES_MAX reads %0d after a clear with the engine idle", cleared));
  endtask

  task automatic run_homography();
    int          unpredicted;
    watchdog_limit = 200000;
    load_case("homography");
    release_resets();
    set_phase("homography reset values");
    expect_register(REG_W_MINIMUM, 32'h0000_8000);
    for (int k = 0; k < 9; k++) begin
      expect_register(REG_H0 + 12'(4 * k), (k == 0 || k == 4 || k == 8) ? 32'h0001_0000 : 32'h0);
    end
    configure_case("homography");
    check_case_counts("homography");
    unpredicted = 0;
    for (int k = 0; k < HOMOGRAPHY_RECORDS; k++) begin
      unpredicted += int'(expected_records[k][57]);
      check(!(expected_records[k][57] && expected_records[k][55]), "homography case marks an unpredicted feature outlying");
    end
    check(unpredicted > 0 && unpredicted < HOMOGRAPHY_RECORDS, $sformatf("homography case has %0d unpredicted features", unpredicted));
    // both masters see wait states on every channel
    set_phase("stream");
    memory.write_stall_percent = 30;
    memory.read_stall_percent = 30;
    queue_frame(TEXTURE_CASE, case_rows);
    wait_records(HOMOGRAPHY_RECORDS, 200000, "the compared records");
  endtask

  // frame 0 is the boundary case, preceded by unframed beats. Frame 1 takes the second
  // configuration, carries a short line and two long lines, stalls the results and ends within
  // its 20th line, so that frame 2 finds slot 2 still read by frame 0 and is discarded. Frame 0 is
  // tracked beyond grid row 28 meanwhile.
  task automatic run_boundary();
    int          after_start;
    int          lines;
    longint      slot2_writes;
    logic [31:0] value;
    start_case("boundary", 750000);
    check(case_rows == 480 && expected_count == FEATURES, "boundary case is not a whole frame");
    check_case_counts("boundary");
    write_register(REG_IRQ_ENABLE, 32'h7FF & ~(32'h1 << FRAME_DONE) & ~(32'h1 << BOX_OVERFLOW));

    set_phase("unframed beats");
    queue_line(TEXTURE_NOISE, 900, 50, 49, 1'b0);
    wait_stream(1000);
    expect_event(UNFRAMED);

    set_phase("frame 0");
    queue_frame(TEXTURE_CASE, 480);
    wait_lines(201, 200000);
    set_phase("second configuration");
    write_file_registers("tests/cases/boundary/registers2.hex");
    commit();
    for (int k = 0; k < 256 && case_writes[k][43:32] != 12'hFFF; k++) begin
      expect_register(case_writes[k][43:32], written[case_writes[k][38:34]] & field_mask(case_writes[k][43:32]));
    end
    check(frames_started == 1, "second configuration committed after frame 0 ended");

    set_phase("frame 1 lines");
    queue_line(TEXTURE_NOISE, 0, 640, 639, 1'b1);
    queue_line(TEXTURE_NOISE, 1, 600, 599, 1'b0);
    wait_frame_start(2, 300000);
    after_start = features_seen;
    check(after_start < FEATURES - 160, "frame 0 was tracked before frame 1 started");
    wait_stream(5000);
    expect_status(SHORT_LINE);
    pixel_gap = 3;
    queue_line(TEXTURE_NOISE, 2, 700, 699, 1'b0);
    wait_stream(5000);
    pixel_gap = 1;
    expect_status(LONG_LINE);
    queue_line(TEXTURE_NOISE, 3, 645, 644, 1'b0);
    wait_stream(5000);
    expect_status(LONG_LINE);

    // the pixel port goes on while results are held
    set_phase("back-pressure");
    for (int y = 4; y < 19; y++) begin
      queue_line(TEXTURE_NOISE, y, 640, 639, 1'b0);
    end
    queue_line(TEXTURE_NOISE, 19, 300, -1, 1'b0);
    res_mode = 1;
    lines = lines_done;
    after_start = records_total;
    clocks(6000);
    check(lines_done - lines >= 8, $sformatf("%0d lines in 6000 cycles with the results held", lines_done - lines));
    check(records_total == after_start && res_tvalid, "records moved while res_tready was low");
    res_mode = 2;
    clocks(4000);
    res_mode = 0;
    wait_stream(20000);

    // frame 0 is still tracked through the padding, which keeps slot 2 in use
    set_phase("short frame");
    slot2_writes = memory.region_write_bursts[2];
    queue_frame(TEXTURE_NOISE + 4, 4);
    wait_status(32'h1 << SHORT_FRAME, 450000, "SHORT_FRAME");
    expect_status(SHORT_FRAME, (32'h1 << OVERRUN) | (32'h1 << SHORT_LINE));
    expect_status(SHORT_LINE, 32'h1 << OVERRUN);
    set_phase("overrun");
    wait_stream(450000);
    expect_event(OVERRUN);
    clocks(2000);
    check(memory.region_write_bursts[2] == slot2_writes, "the discarded frame wrote to slot 2");
    check(frames_done == 0 && records_total < FEATURES, "frame 0 finished before the overrun");
    wait_records(29 * 80, 60000, "29 grid rows of frame 0");
    read_register(REG_FRAME_COUNT, value);
    check(value == {16'd0, 16'd2}, $sformatf("FRAME_COUNT is %08h, expected 00000002", value));
    fill_level0(TEXTURE_CASE, pixel_shift);
    eigen_threshold = int'(written[REG_EIGEN_THRESHOLD[6:2]][25:0]);
    build_pyramid();
    check_slot(32'h0010_0000, 480, "slot 0");
    fill_level0(TEXTURE_NOISE, int'(written[REG_STREAM_CONFIG[6:2]][3:0]));
    for (int x = 600; x < 640; x++) begin
      level0[1][x] = level0[1][599];
    end
    for (int x = 300; x < 640; x++) begin
      level0[19][x] = level0[19][299];
    end
    for (int y = 20; y < 480; y++) begin
      level0[y] = level0[19];
    end
    build_pyramid();
    check_slot(32'h0020_0000, 480, "slot 1");
    $display("frame 0 records compared: %0d", features_seen);
  endtask

  // the bench's own frames show a still scene, so every valid level converges in one
  // iteration at zero flow
  task automatic still_setup(input int texture, input int threshold, input logic previous, input longint limit);
    watchdog_limit = limit;
    release_resets();
    set_phase("configuration");
    pixel_shift = 2;
    eigen_threshold = threshold;
    fill_level0(texture, pixel_shift);
    build_pyramid();
    if (previous) begin
      preload_slot(32'h0030_0000);
    end
    set_regions(32'h0010_0000, 32'h0020_0000, 32'h0030_0000);
    still_configure(previous);
    commit();
    for (int k = 0; k < 8; k++) begin
      error_policy[k] = ERRORS_NONE;
    end
    record_check = CHECK_STATIC;
  endtask

  task automatic still_configure(input logic previous);
    write_register(REG_STREAM_CONFIG, {23'h0, previous, 4'h0, 4'(pixel_shift)});
    write_register(REG_EIGEN_THRESHOLD, 32'(eigen_threshold));
    write_register(REG_SLOT_BASE0, 32'h0010_0000);
    write_register(REG_SLOT_BASE1, 32'h0020_0000);
    write_register(REG_SLOT_BASE2, 32'h0030_0000);
  endtask

  // frame 0 errors start after the write error of its slot, apart from the features read with errors
  function automatic int error_switch(int frame, int skip_a, int skip_b, int count);
    int first;
    first = -1;
    for (int k = 0; k < count; k++) begin
      if (k == skip_a || k == (skip_a ^ 1) || k == skip_b || k == (skip_b ^ 1)) begin
        continue;
      end
      if (record_error[frame][k] && first < 0) begin
        first = k;
      end
      if (first >= 0 && !record_error[frame][k]) begin
        fail($sformatf("frame %0d record %0d has no error bit after record %0d had it", frame, k, first));
      end
    end
    return first;
  endfunction

  // the previous frame holds the scene's ramp two pixels right and one down, every window with a
  // positive determinant has a descriptor, and an ITER_MAX of 0 runs one iteration on every level, so
  // that each update of the ramp features shows in their records
  task automatic moved_setup(input longint limit);
    watchdog_limit = limit;
    release_resets();
    set_phase("configuration");
    pixel_shift = 2;
    eigen_threshold = 0;
    stream_iter_max = 1;
    written[REG_TRACK_CONFIG[6:2]] = 32'h0400;
    fill_level0(TEXTURE_SCENE, pixel_shift);
    move_block(64, 640, 0, 480, 2, 1);
    build_pyramid();
    preload_slot(32'h0030_0000);
    previous0 = level0;
    previous1 = level1;
    previous2 = level2;
    fill_level0(TEXTURE_SCENE, pixel_shift);
    build_pyramid();
    set_regions(32'h0010_0000, 32'h0020_0000, 32'h0030_0000);
    still_configure(1'b1);
    write_register(REG_TRACK_CONFIG, written[REG_TRACK_CONFIG[6:2]]);
    commit();
    for (int k = 0; k < 8; k++) begin
      error_policy[k] = ERRORS_NONE;
    end
    record_check = CHECK_TRACK;
  endtask

  // read errors on two features' descriptors and a write error in the frame's own slot
  task automatic run_errors();
    int a_index;
    int b_index;
    int first;
    moved_setup(150000);
    a_index = 80 * 0 + 4;
    b_index = 80 * 1 + 6;
    check(feature_valid(4, 0) && feature_valid(6, 1), "the error features are not valid on the texture");
    error_policy[0] = ERRORS_ANY;
    loose[a_index] = 1'b1;
    loose[a_index ^ 1] = 1'b1;
    loose[b_index] = 1'b1;
    loose[b_index ^ 1] = 1'b1;
    memory.read_error_address[0] = 32'h0010_0000 + DESCRIPTOR_OFFSET + 32'(8 * a_index);
    memory.read_error_response[0] = 2'b10;
    memory.read_error_armed[0] = 1'b1;
    memory.read_error_address[1] = 32'h0010_0000 + DESCRIPTOR_OFFSET + 32'(DESCRIPTOR_PITCH + 8 * b_index);
    memory.read_error_response[1] = 2'b11;
    memory.read_error_armed[1] = 1'b1;
    memory.write_error_address[0] = 32'h0010_0000 + 32'(640 * 96);
    memory.write_error_response[0] = 2'b11;
    memory.write_error_armed[0] = 1'b1;
    set_phase("stream");
    queue_frame(TEXTURE_SCENE, 480);

    set_phase("read slverr");
    wait_records(a_index + 2, 60000, "the slverr feature");
    check(memory.read_error_cycle[0] >= 0, "the descriptor read of the slverr feature was never issued");
    expect_event(READ_ERROR);

    set_phase("read decerr");
    wait_records(b_index + 2, 60000, "the decerr feature");
    check(memory.read_error_cycle[1] >= 0, "the descriptor read of the decerr feature was never issued");
    expect_event(READ_ERROR);

    set_phase("write decerr");
    set_deadline(60000, "the write decerr was never answered");
    while (memory.write_error_cycle[0] < 0) begin
      clocks(64);
    end
    deadline = -1;
    expect_event(WRITE_ERROR);
    wait_records(records_total + 40, 40000, "records after the write error");
    check(record_error[0][a_index] && record_error[0][b_index], "a feature read with an error response lacks the error bit");
    first = error_switch(0, a_index, b_index, records_total);
    check(first > b_index + 1 && first < records_total - 8, $sformatf("frame 0 error bits start at record %0d", first));
    check(first >= 0 && record_time[0][first] > memory.write_error_time[0], "an error bit came before the write error response");

    // each pair of error responses on consecutive cycles must still set WRITE_ERROR, at five phases of pclk
    set_phase("write errors in a row");
    for (int k = 0; k < 5; k++) begin
      memory.write_response_hold = 1'b1;
      memory.write_error_bursts = 2;
      set_deadline(5000, "two write bursts were never completed");
      while (memory.write_error_bursts != 0) begin
        @(posedge clk);
      end
      deadline = -1;
      repeat (k) @(posedge clk);
      memory.write_response_hold = 1'b0;
      expect_event(WRITE_ERROR);
    end
    wait_records(3 * 80, 40000, "three grid rows");
  endtask

  // a write error in a frame that is built only marks every record of the next frame, which is
  // tracked against that slot. The last line of frame 0 runs five beats past the 640th, which are
  // dropped after its flush as a long line, and a 481st line follows as a long frame.
  task automatic run_slot_error();
    still_setup(TEXTURE_BAND, 32'h100, 1'b0, 400000);
    error_policy[0] = ERRORS_ALL;
    memory.write_error_address[0] = 32'h0010_0000 + 32'(640 * 100);
    memory.write_error_response[0] = 2'b10;
    memory.write_error_armed[0] = 1'b1;
    set_phase("frame 0");
    queue_frame(TEXTURE_BAND, 479);
    queue_line(TEXTURE_BAND, 479, 645, 644, 1'b0);
    queue_line(TEXTURE_BAND, 480, 640, 639, 1'b0);
    queue_frame(TEXTURE_BAND, 40);
    set_deadline(80000, "the write slverr was never answered");
    while (memory.write_error_cycle[0] < 0) begin
      clocks(64);
    end
    deadline = -1;
    expect_event(WRITE_ERROR);
    set_phase("frame 1");
    wait_frame_start(2, 300000);
    check(records_total == 0, "frame 0 was tracked without PREVIOUS_VALID");
    expect_status(LONG_LINE, 32'h1 << LONG_FRAME);
    expect_status(LONG_FRAME);
    wait_records(40, 60000, "records of frame 1");
  endtask

  // an event raises irq, STATUS shows its bit alone and a write of one clears it
  task automatic expect_event(input int event_bit);
    wait_status(32'h1 << event_bit, 300, $sformatf("bit %0d", event_bit));
    expect_irq(1'b1, $sformatf("with STATUS bit %0d set", event_bit));
    expect_status(event_bit);
    expect_irq(1'b0, "after STATUS is cleared");
  endtask

  // frame and box events of tracking may come at any time and are left out
  task automatic expect_status(input int event_bit, input logic [31:0] allowed = 32'h0);
    logic [31:0] value;
    logic [31:0] ignored;
    ignored = allowed | (32'h1 << FRAME_DONE) | (32'h1 << BOX_OVERFLOW);
    wait_status(32'h1 << event_bit, 300, $sformatf("bit %0d", event_bit));
    read_register(REG_STATUS, value);
    check((value & ~ignored) == (32'h1 << event_bit), $sformatf("STATUS is %08h, expected bit %0d alone", value, event_bit));
    write_register(REG_STATUS, 32'h1 << event_bit);
  endtask

  // resets of either domain in mid-traffic
  task automatic expect_core_quiet();
    for (int k = 0; k < 6; k++) begin
      @(posedge clk);
      check(!pix_tready && !res_tvalid && !axi_wr_awvalid && !axi_wr_wvalid && !axi_wr_bready && !axi_rd_arvalid
            && !axi_rd_rready, "a core port is active while rst_n is asserted");
    end
  endtask

  task automatic abort_stream();
    stream_abort = 1'b1;
    clocks(3);
    stream_abort = 1'b0;
  endtask

  // drives one beat in the first clk cycle after the synchronized release of rst_n
  task automatic release_core_with_beat();
    #(period_ns * 0.41);
    rst_n = 1'b1;
    @(posedge clk);
    @(negedge clk);
    queue_line(TEXTURE_MARK, 0, 1, -1, 1'b1);
    @(negedge clk);
    check(pix_tvalid, "the beat is not offered in the first cycle after rst_n");
    clocks(3);
    check(stream_lines.size() == 0, "pix_tready stays low after rst_n is released");
  endtask

  // clk edges from the release of rst_n until pix_tready is high
  task automatic release_edges(input logic mode, output int edges);
    @(negedge clk);
    test_mode = mode;
    rst_n = 1'b0;
    clocks(6);
    #(period_ns * 0.41);
    rst_n = 1'b1;
    edges = 0;
    do begin
      @(posedge clk);
      edges++;
      @(negedge clk);
    end while (!pix_tready && edges < 8);
    test_mode = 1'b0;
  endtask

  task automatic run_resets();
    int          functional;
    int          bypassed;
    logic [31:0] value;
    logic [31:0] unused;
    logic        error;
    longint      writes;
    still_setup(TEXTURE_BAND, 32'h100, 1'b1, 200000);

    set_phase("traffic before rst_n");
    queue_frame(TEXTURE_BAND, 480);
    wait_records(4, 40000, "records before rst_n");

    set_phase("rst_n alone");
    #(period_ns * 0.3);
    rst_n = 1'b0;
    abort_stream();
    expect_core_quiet();
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_COMMIT, 32'h0);
    expect_register(REG_STATUS, 32'h0);
    write_register(REG_H2, 32'h0000_1234);
    expect_register(REG_H2, 32'h0000_1234);
    write_register(REG_H2, 32'h0);
    expect_core_quiet();
    check(frames_done == 0 && records_total < FEATURES, "a summary came before rst_n");
    restart_records();
    writes = memory.region_write_bursts[0];
    release_core_with_beat();

    set_phase("committed bank sent again");
    repeat (3) @(posedge pclk);
    wait_commit();
    clocks(1000);
    check(memory.region_write_bursts[0] == writes, "the beat in the first cycle after rst_n started a frame");
    queue_line(TEXTURE_BAND, 700, 5, -1, 1'b0);
    wait_stream(1000);
    wait_status(32'h1 << UNFRAMED, 300, "UNFRAMED");
    queue_frame(TEXTURE_BAND, 480);
    wait_records(4, 40000, "records after rst_n");

    set_phase("presetn alone");
    check(irq, "irq is low with UNFRAMED set");
    #3.1;
    presetn = 1'b0;
    for (int k = 0; k < 4; k++) begin
      @(posedge pclk);
      check(!apb_pready && !apb_pslverr && !irq, "the apb side is active while presetn is asserted");
    end
    #4.2;
    presetn = 1'b1;
    @(posedge pclk);
    @(posedge pclk);
    apb_access(1'b1, REG_H2, 32'h0000_0ABC, unused, error);
    check(!error, "pslverr on the first access after presetn");
    expect_register(REG_H2, 32'h0000_0ABC);
    expect_register(REG_STATUS, 32'h0);
    check(!irq, "irq is high after presetn");
    expect_register(REG_H0, 32'h0001_0000);
    expect_register(REG_STREAM_CONFIG, 32'h0);
    expect_register(REG_COMMIT, 32'h2);
    wait_records(50, 40000, "records after presetn");
    check_slot(32'h0010_0000, 38, "slot 0 after presetn");

    set_phase("rst_n after presetn");
    #(period_ns * 0.3);
    rst_n = 1'b0;
    abort_stream();
    expect_core_quiet();
    restart_records();
    #(period_ns * 0.41);
    rst_n = 1'b1;
    repeat (300) @(posedge pclk);
    expect_register(REG_COMMIT, 32'h0);
    writes = memory.region_write_bursts[0];
    queue_frame(TEXTURE_BAND, 2);
    wait_stream(5000);
    clocks(1000);
    check(memory.region_write_bursts[0] == writes && records_total == 0, "the core acted without a configuration");

    set_phase("commit during rst_n");
    still_configure(1'b1);
    write_register(REG_H2, 32'h0);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    write_register(REG_COMMIT, 32'h1);
    expect_register(REG_COMMIT, 32'h0);
    expect_core_quiet();
    #(period_ns * 0.41);
    rst_n = 1'b1;
    clocks(4);
    wait_commit();
    queue_frame(TEXTURE_BAND, 480);
    wait_records(20, 40000, "records after the held commit");
    check_slot(32'h0010_0000, 31, "slot 0 after the held commit");

    // the synchronizer bypass lets the port release the core two clk edges sooner
    set_phase("rst_n in test mode");
    abort_stream();
    release_edges(1'b0, functional);
    release_edges(1'b1, bypassed);
    check(bypassed == functional - 2, $sformatf("pix_tready rises %0d clk edges after rst_n in test mode and %0d in func mode",
                                                bypassed, functional));
  endtask

  // register file
  task automatic expect_error_access(input logic write, input logic [11:0] address);
    logic [31:0] value;
    logic        error;
    apb_access(write, address, 32'hFFFF_FFFF, value, error);
    check(error && (write || value == 32'h0), $sformatf("access to %03h: pslverr %0b, data %08h", address, error, value));
  endtask

  task automatic run_registers();
    logic [11:0] address;
    logic [31:0] mask;
    logic [31:0] value;
    logic [31:0] unused;
    logic        error;
    watchdog_limit = 80000;
    release_resets();

    set_phase("reset values");
    check(!irq, "irq is high after reset");
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_COMMIT, 32'h0);
    expect_register(REG_STATUS, 32'h0);
    expect_register(REG_IRQ_ENABLE, 32'h7FF);
    expect_register(REG_STREAM_CONFIG, 32'h0);
    expect_register(REG_EIGEN_THRESHOLD, 32'h1000);
    expect_register(REG_SLOT_BASE0, 32'h0);
    expect_register(REG_SLOT_BASE1, 32'h0);
    expect_register(REG_SLOT_BASE2, 32'h0);
    expect_register(REG_TRACK_CONFIG, 32'h0405);
    expect_register(REG_OUTLIER_THRESHOLD, 32'h0080);
    expect_register(REG_W_MINIMUM, 32'h8000);
    for (int k = 0; k < 9; k++) begin
      expect_register(REG_H0 + 12'(4 * k), (k == 0 || k == 4 || k == 8) ? 32'h0001_0000 : 32'h0);
    end
    expect_register(REG_LOOP_CYCLES_MAX, 32'h0);
    expect_register(REG_FRAME_COUNT, 32'h0);
    expect_register(REG_BIST_CONTROL, 32'h0);
    expect_register(REG_BIST_STATUS, 32'h0);

    set_phase("fields");
    for (int k = 3; k <= 20; k++) begin
      address = 12'(4 * k);
      mask = field_mask(address);
      write_register(address, 32'hFFFF_FFFF);
      expect_register(address, mask);
      write_register(address, 32'h5A3C_96E1 ^ 32'(k * 32'h0101_0101));
      expect_register(address, (32'h5A3C_96E1 ^ 32'(k * 32'h0101_0101)) & mask);
    end
    write_register(REG_IRQ_ENABLE, 32'h7FF);

    set_phase("addresses not listed");
    expect_error_access(1'b0, 12'h054);
    expect_error_access(1'b1, 12'h058);
    expect_error_access(1'b0, 12'h05C);
    expect_error_access(1'b1, 12'h068);
    expect_error_access(1'b0, 12'h06C);
    expect_error_access(1'b1, 12'h078);
    expect_error_access(1'b0, 12'h100);
    expect_error_access(1'b1, 12'hFFC);
    expect_register(REG_H0 + 12'h20, (32'h5A3C_96E1 ^ 32'(20 * 32'h0101_0101)));
    expect_register(REG_IRQ_ENABLE, 32'h7FF);

    set_phase("read-only registers");
    write_register(REG_ID, 32'h0);
    write_register(REG_FRAME_COUNT, 32'hFFFF_FFFF);
    write_register(REG_BIST_STATUS, 32'hFFFF_FFFF);
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_FRAME_COUNT, 32'h0);
    expect_register(REG_BIST_STATUS, 32'h0);

    set_phase("write during COMMIT_PENDING");
    still_configure(1'b0);
    write_register(REG_H2, 32'h0000_0077);
    apb_access(1'b1, REG_COMMIT, 32'h1, unused, error);
    check(!error, "pslverr on COMMIT");
    apb_access(1'b1, REG_H2, 32'h0000_0099, unused, error);
    check(error, "a shadowed register was written while COMMIT_PENDING was set");
    wait_commit();
    expect_register(REG_H2, 32'h0000_0077);
    apb_access(1'b1, REG_COMMIT, 32'h1, unused, error);
    check(!error, "pslverr on COMMIT");
    apb_access(1'b1, REG_COMMIT, 32'h1, unused, error);
    check(error, "COMMIT was written again while COMMIT_PENDING was set");
    wait_commit();
    write_register(REG_H2, 32'h0000_0055);
    expect_register(REG_H2, 32'h0000_0055);

    set_phase("irq");
    set_regions(32'h0010_0000, 32'h0020_0000, 32'h0030_0000);
    queue_line(TEXTURE_FLAT, 0, 5, -1, 1'b0);
    wait_stream(1000);
    expect_irq(1'b0, "before any event");
    wait_status(32'h1 << UNFRAMED, 300, "UNFRAMED");
    expect_register(REG_STATUS, 32'h1 << UNFRAMED);
    expect_irq(1'b1, "with UNFRAMED set and enabled");
    write_register(REG_IRQ_ENABLE, 32'h0);
    expect_irq(1'b0, "with every enable clear");
    write_register(REG_IRQ_ENABLE, 32'h1 << UNFRAMED);
    expect_irq(1'b1, "with the UNFRAMED enable alone");
    write_register(REG_IRQ_ENABLE, 32'h7FF & ~(32'h1 << UNFRAMED));
    expect_irq(1'b0, "with every enable but UNFRAMED");
    write_register(REG_IRQ_ENABLE, 32'h7FF);
    write_register(REG_STATUS, 32'h0);
    expect_register(REG_STATUS, 32'h1 << UNFRAMED);
    expect_irq(1'b1, "after writing zeros to STATUS");
    write_register(REG_STATUS, 32'h1 << UNFRAMED);
    expect_register(REG_STATUS, 32'h0);
    expect_irq(1'b0, "after STATUS is cleared");
    expect_register(REG_COMMIT, 32'h2);
  endtask

  // memory test
  task automatic run_bist();
    logic [31:0] value;
    int          polls;
    watchdog_limit = 150000;
    release_resets();
    set_phase("bist");
    write_register(REG_BIST_CONTROL, 32'h1);
    expect_register(REG_BIST_CONTROL, 32'h1);
    polls = 0;
    do begin
      repeat (50) @(posedge pclk);
      read_register(REG_BIST_STATUS, value);
      polls++;
      if (polls > 300) begin
        fail($sformatf("BIST_STATUS is %08h after %0d polls", value, polls));
      end
    end while (value[14:0] != 15'h7FFF);
    repeat (20) @(posedge pclk);
    expect_register(REG_BIST_STATUS, 32'h3FFF_FFFF);
    expect_register(REG_STATUS, 32'h1 << BIST_DONE);
    expect_irq(1'b1, "after BIST_DONE");
    write_register(REG_BIST_CONTROL, 32'h0);
    clear_status();

    set_phase("rst_n after bist");
    #(period_ns * 0.3);
    rst_n = 1'b0;
    clocks(5);
    #(period_ns * 0.41);
    rst_n = 1'b1;
    repeat (40) @(posedge pclk);
    expect_register(REG_BIST_STATUS, 32'h0);

    // a PIXEL_SHIFT of 12 acts as 8, the first line is its single beat repeated, and most write
    // handshakes wait
    set_phase("frame after bist");
    pixel_shift = 12;
    eigen_threshold = 32'h100;
    fill_level0(TEXTURE_NOISE, pixel_shift);
    for (int x = 1; x < 640; x++) begin
      level0[0][x] = level0[0][0];
    end
    build_pyramid();
    set_regions(32'h0010_0000, 32'h0020_0000, 32'h0030_0000);
    still_configure(1'b0);
    commit();
    memory.write_stall_percent = 60;
    queue_line(TEXTURE_NOISE, 0, 1, 0, 1'b1);
    wait_stream(1000);
    expect_status(SHORT_LINE);
    for (int y = 1; y < 24; y++) begin
      queue_line(TEXTURE_NOISE, y, 640, 639, 1'b0);
    end
    wait_stream(30000);
    clocks(2000);
    check_slot(32'h0010_0000, 24, "slot 0 after bist");
  endtask

  // waits until the write port has been idle for 3000 cycles, with no burst, beat, response or hold left
  task automatic wait_writes_idle(input longint limit);
    longint beats;
    int     quiet;
    set_deadline(limit, "the write port never went idle");
    quiet = 0;
    while (quiet < 3000) begin
      beats = memory.write_handshakes;
      clocks(100);
      quiet = (memory.write_handshakes == beats && memory.writes_idle()) ? quiet + 100 : 0;
    end
    deadline = -1;
  endtask

  // every pyramid row and descriptor of a whole frame against the reference, counted per level
  function automatic void check_frame(logic [31:0] base, string name);
    int           wrong_rows [0:2];
    int           wrong_descriptors [0:2];
    int           high_bits;
    int           shown;
    string        first;
    logic [31:0]  address;
    logic [127:0] stored;
    logic [63:0]  value;
    logic         row_wrong;
    first = "";
    high_bits = 0;
    shown = 0;
    for (int level = 0; level < 3; level++) begin
      wrong_rows[level] = 0;
      wrong_descriptors[level] = 0;
      for (int y = 0; y < (480 >> level); y++) begin
        row_wrong = 1'b0;
        for (int x = 0; x < (640 >> level); x += 16) begin
          address = level_address(base, level, x, y);
          stored = memory.mem[address[21:4]];
          if (stored != level_word(level, x, y) && !row_wrong) begin
            row_wrong = 1'b1;
            if (first.len() == 0) begin
              first = $sformatf("%s level %0d row %0d differs from column %0d: %032h in DRAM, expected %032h", name, level, y,
                                x, stored, level_word(level, x, y));
            end
          end
        end
        wrong_rows[level] += int'(row_wrong);
      end
      for (int j = 0; j < 60; j++) begin
        for (int i = 0; i < 80; i++) begin
          address = base + DESCRIPTOR_OFFSET + 32'(DESCRIPTOR_PITCH * level + 8 * (80 * j + i));
          stored = memory.mem[address[21:4]];
          value = stored[64 * address[3] +: 64];
          high_bits += int'(value[63:61] != 3'b000);
          if (value != descriptor[level][j][i]) begin
            wrong_descriptors[level]++;
            if (shown < 4) begin
              $display("%s level %0d descriptor (%0d, %0d) is %016h in DRAM, expected %016h", name, level, i, j, value,
                       descriptor[level][j][i]);
              shown++;
            end
            if (first.len() == 0) begin
              first = $sformatf("%s level %0d descriptor (%0d, %0d) is %016h in DRAM, expected %016h", name, level, i, j,
                                value, descriptor[level][j][i]);
            end
          end
        end
      end
    end
    $display("%s: wrong pyramid rows %0d / %0d / %0d, wrong descriptors %0d / %0d / %0d, %0d with bits 63:61 set", name,
             wrong_rows[0], wrong_rows[1], wrong_rows[2], wrong_descriptors[0], wrong_descriptors[1], wrong_descriptors[2],
             high_bits);
    check(first.len() == 0, first);
    check(high_bits == 0, $sformatf("%s: %0d descriptors with bits 63:61 set", name, high_bits));
  endfunction

  // a frame of random bytes against a write slave that responds 1 to 6 cycles after WLAST and holds a channel
  // once a random 0 to 39 beats of a level-2 descriptor row have passed: WREADY for 2,000 cycles at rows 2, 5,
  // 8 and so on, AWREADY for 2,000 cycles at rows 3, 15, 27, 39 and 51, and BVALID for 6,000 cycles at rows 9,
  // 21, 33, 45 and 57, by which time the master has stopped issuing. The same frame then goes to slot 1
  // without holds and must take a beat every cycle of its lines. Frame 1 is tracked against frame 0, the same
  // pixels, so its records are those of a still scene.
  localparam int DATA_HOLD_CYCLES = 2000;
  localparam int ADDRESS_HOLD_CYCLES = 2000;
  localparam int RESPONSE_HOLD_CYCLES = 6000;

  task automatic run_write_stall();
    localparam logic [31:0] BASES [0:2] = '{32'h0010_0000, 32'h0020_0000, 32'h0030_0000};
    localparam logic [31:0] LEVEL2_DESCRIPTORS = 32'h0007_5300;
    int     holds;
    int     quiet_least;
    int     stalled_longest;
    longint first_cycle;
    longint beats;
    watchdog_limit = 1600000;
    release_resets();

    set_phase("configuration");
    pixel_shift = 1;
    eigen_threshold = 32'h1000;
    fill_level0(TEXTURE_RANDOM, pixel_shift);
    build_pyramid();
    set_regions(BASES[0], BASES[1], BASES[2]);
    write_register(REG_STREAM_CONFIG, 32'h1);
    write_register(REG_SLOT_BASE0, BASES[0]);
    write_register(REG_SLOT_BASE1, BASES[1]);
    write_register(REG_SLOT_BASE2, BASES[2]);
    commit();
    record_check = CHECK_STATIC;
    memory.response_delay_max = 6;
    for (int row = 2; row < 60; row++) begin
      if (row % 3 == 2) begin
        memory.plan_stall(BASES[0] + LEVEL2_DESCRIPTORS + 32'(640 * row), memory.HOLD_DATA, $urandom_range(39),
                          DATA_HOLD_CYCLES);
      end else if (row % 12 == 3) begin
        memory.plan_stall(BASES[0] + LEVEL2_DESCRIPTORS + 32'(640 * row), memory.HOLD_ADDRESS, $urandom_range(39),
                          ADDRESS_HOLD_CYCLES);
      end else if (row % 12 == 9) begin
        memory.plan_stall(BASES[0] + LEVEL2_DESCRIPTORS + 32'(640 * row), memory.HOLD_RESPONSE, $urandom_range(39),
                          RESPONSE_HOLD_CYCLES);
      end
    end

    set_phase("held write port");
    ready_watch_start();
    first_cycle = cycle;
    queue_frame(TEXTURE_RANDOM, 480);
    wait_stream(1200000);
    ready_watch = 1'b0;
    stalled_longest = ready_low_longest;
    $display("held frame streamed in %0d cycles, pix_tready low for %0d, at most %0d in a row", cycle - first_cycle,
             ready_low_inside + ready_low_between, stalled_longest);
    wait_writes_idle(200000);
    holds = 0;
    quiet_least = 1 << 30;
    for (int k = 0; k < memory.stall_count; k++) begin
      check(memory.stall_start[k] >= 0, $sformatf("the hold after the burst at %08h never started", memory.stall_address[k]));
      holds += int'(memory.stall_start[k] >= 0);
      if (memory.stall_channel[k] == memory.HOLD_RESPONSE) begin
        quiet_least = memory.stall_quiet[k] < quiet_least ? int'(memory.stall_quiet[k]) : quiet_least;
      end
    end
    $display("%0d holds, at most %0d bursts outstanding, at least %0d cycles without a burst at the end of a response hold",
             holds, memory.outstanding_max, quiet_least);
    // level-0 rows alone give a burst every 640 cycles, so a master that issued none for 1,000 had stopped
    check(quiet_least >= 1000, $sformatf("the master issued a burst %0d cycles before the end of a response hold", quiet_least));
    check_frame(BASES[0], "held frame");

    set_phase("responsive write port");
    ready_watch_start();
    first_cycle = cycle;
    beats = beats_accepted;
    queue_frame(TEXTURE_RANDOM, 480);
    wait_stream(400000);
    ready_watch = 1'b0;
    $display("responsive frame streamed in %0d cycles, pix_tready low for %0d inside lines and %0d at line starts",
             cycle - first_cycle, ready_low_inside, ready_low_between);
    check(beats_accepted - beats == 640 * 480, $sformatf("%0d beats of the responsive frame taken", beats_accepted - beats));
    check(ready_low_inside == 0, $sformatf("pix_tready low for %0d cycles inside the lines of the responsive frame, at most %0d in a row",
                                           ready_low_inside, ready_low_longest));
    wait_writes_idle(200000);
    check_frame(BASES[1], "responsive frame");
    compare_slots(BASES[1], BASES[0], "responsive and held frames");
`ifdef OFE_INSIDE
    check(internals.windows_replaced > 0 && internals.quarters_replaced > 0,
          $sformatf("the window-sum monitor saw %0d window rows and %0d quarters started", internals.windows_replaced,
                    internals.quarters_replaced));
    $display("window-sum monitor: %0d window slots and %0d quarter slots started over, %0d records compared",
             internals.windows_replaced, internals.quarters_replaced, records_total);
`endif
    $display("FIGURE ready_low_longest_held %0d", stalled_longest);
    $display("FIGURE ready_low_longest_responsive %0d", ready_low_longest);
  endtask

  // pix_tready low runs of a stream of whole frames, placed by the beat that waits. A run is the end-of-frame
  // wait when it holds up one of the first three beats of a frame after the first, which follow the two beats
  // that the port buffers; anywhere else the frame waits inside its lines.
  localparam int FRAME_BEATS = 640 * 480;
  localparam int END_WAIT_LIMIT = 2090;

  logic   flow_watch = 1'b0;
  longint flow_beats = 0;
  longint flow_total = 0;
  int     flow_run = 0;
  longint flow_place = 0;
  int     flow_gaps = 0;
  int     end_wait_longest = 0;
  longint end_wait_place = -1;
  int     end_waits = 0;

  function automatic string stream_place(longint beat);
    return $sformatf("frame %0d line %0d beat %0d", beat / FRAME_BEATS, (beat % FRAME_BEATS) / 640, beat % 640);
  endfunction

  function automatic void flow_run_end();
    if (flow_place >= FRAME_BEATS && flow_place % FRAME_BEATS < 3) begin
      end_waits++;
      $display("cycle %0d: pix_tready low for %0d cycles before %s", cycle, flow_run, stream_place(flow_place));
      if (flow_run > end_wait_longest) begin
        end_wait_longest = flow_run;
        end_wait_place = flow_place;
      end
      check(flow_run <= END_WAIT_LIMIT, $sformatf("pix_tready low for %0d cycles at the end of a frame, before %s",
                                                  flow_run, stream_place(flow_place)));
    end else begin
      fail($sformatf("pix_tready low for %0d cycles inside the lines, before %s", flow_run, stream_place(flow_place)));
    end
  endfunction

  always @(posedge clk) begin
    if (flow_watch && flow_beats < flow_total) begin
      if (pix_tvalid && !pix_tready) begin
        flow_place = flow_run == 0 ? flow_beats : flow_place;
        flow_run++;
      end else if (flow_run > 0) begin
        flow_run_end();
        flow_run = 0;
      end
      flow_gaps += int'(!pix_tvalid && flow_beats > 0);
      flow_beats += longint'(pix_tvalid && pix_tready);
    end
  end

  // read answers two to four cycles after the address
  logic spread_reads = 1'b0;

  always @(posedge clk) begin
    if (spread_reads) begin
      memory.read_latency = $urandom_range(4, 2);
    end
  end

  // Three frames of random bytes follow each other without a gap, against a write slave that takes every
  // beat at once and responds one or two cycles after WLAST. With tracked, the first frame is tracked against
  // the same pyramid preloaded in slot 2, and tracking runs from its first rows. The slots are checked whole
  // once the writes have stopped, except a slot whose frame was discarded.
  task automatic run_back_to_back(input logic tracked);
    localparam logic [31:0] BASES [0:2] = '{32'h0010_0000, 32'h0020_0000, 32'h0030_0000};
    logic [31:0] status;
    longint      first_cycle;
    longint      beats;
    int          frames;
    watchdog_limit = 1300000;
    release_resets();

    set_phase("configuration");
    pixel_shift = 1;
    eigen_threshold = 32'h1000;
    fill_level0(TEXTURE_RANDOM, pixel_shift);
    build_pyramid();
    set_regions(BASES[0], BASES[1], BASES[2]);
    if (tracked) begin
      preload_slot(BASES[2]);
    end
    write_register(REG_STREAM_CONFIG, tracked ? 32'h101 : 32'h1);
    write_register(REG_SLOT_BASE0, BASES[0]);
    write_register(REG_SLOT_BASE1, BASES[1]);
    write_register(REG_SLOT_BASE2, BASES[2]);
    commit();
    clear_status();
    record_check = CHECK_STATIC;
    memory.response_delay_max = 2;
    spread_reads = 1'b1;

    set_phase("frames back to back");
    first_cycle = cycle;
    beats = beats_accepted;
    frames = 3;
    flow_beats = 0;
    flow_total = frames * FRAME_BEATS;
    flow_watch = 1'b1;
    for (int frame = 0; frame < frames; frame++) begin
      queue_frame(TEXTURE_RANDOM, 480);
    end
    wait_stream(1000000);
    flow_watch = 1'b0;
    $display("%0d frames streamed in %0d cycles, %0d records taken", frames, cycle - first_cycle, records_total);
    check(beats_accepted - beats == frames * FRAME_BEATS && flow_beats == flow_total,
          $sformatf("%0d beats of %0d frames taken", beats_accepted - beats, frames));
    check(flow_gaps == 0, $sformatf("pix_tvalid low for %0d cycles between the first and the last beat", flow_gaps));
    check(flow_run == 0, $sformatf("pix_tready low for %0d cycles before %s at the end of the stream", flow_run,
                                   stream_place(flow_place)));
    check(end_waits == frames - 1, $sformatf("%0d end-of-frame waits in %0d frames", end_waits, frames));
    $display("longest end-of-frame wait %0d cycles, before %s; %0d waits, none inside the lines", end_wait_longest,
             stream_place(end_wait_place), end_waits);

    set_phase("pyramid and descriptors");
    wait_writes_idle(200000);
    read_register(REG_STATUS, status);
    check(status[WRITE_ERROR] == 1'b0 && status[READ_ERROR] == 1'b0 && status[SHORT_LINE] == 1'b0
          && status[LONG_LINE] == 1'b0 && status[SHORT_FRAME] == 1'b0 && status[LONG_FRAME] == 1'b0
          && status[UNFRAMED] == 1'b0 && (tracked || status[OVERRUN] == 1'b0),
          $sformatf("STATUS reads %03h after the frames", status));
    for (int frame = 0; frame < frames; frame++) begin
      if (tracked && frame == 2 && status[OVERRUN]) begin
        $display("frame 2 discarded, slot 2 still read by tracking of frame 0");
        check(memory.region_write_bursts[2] == 0, $sformatf("%0d bursts written to slot 2 for a discarded frame",
                                                            memory.region_write_bursts[2]));
        continue;
      end
      check_frame(BASES[frame], $sformatf("frame %0d", frame));
    end
    check(!tracked || records_total > 0, "no record of the tracked frame");
`ifdef OFE_INSIDE
    check(internals.windows_replaced > 0 && internals.quarters_replaced > 0,
          $sformatf("the window-sum monitor saw %0d window rows and %0d quarters started", internals.windows_replaced,
                    internals.quarters_replaced));
    $display("window-sum monitor: %0d window slots and %0d quarter slots started over, %0d records compared",
             internals.windows_replaced, internals.quarters_replaced, records_total);
`endif
    $display("FIGURE end_wait_longest %0d", end_wait_longest);
    $display("FIGURE end_wait_longest_frame %0d", end_wait_place / FRAME_BEATS);
  endtask

  // model records, every record of a frame in stream order
  logic [63:0] model_records [$];
  int          model_position = 0;
  logic        model_check = 1'b0;

  // a record line is exactly 16 lower-case hex digits
  function automatic logic record_line(string line);
    if (line.len() != 17 || line[16] != "\n") begin
      return 1'b0;
    end
    for (int k = 0; k < 16; k++) begin
      if (!((line[k] >= "0" && line[k] <= "9") || (line[k] >= "a" && line[k] <= "f"))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // appends the first count records of a case file, or all of them for a negative count
  function automatic int load_records(string path, int count);
    int          handle;
    int          loaded;
    string       line;
    logic [63:0] word;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"missing case file ", path});
      return 0;
    end
    loaded = 0;
    while ((count < 0 || loaded < count) && $fgets(line, handle) != 0) begin
      if (!record_line(line)) begin
        fail($sformatf("line %0d of %s is not a record", loaded + 1, path));
        break;
      end
      void'($sscanf(line, "%h", word));
      model_records.push_back(word);
      loaded++;
    end
    $fclose(handle);
    model_check = 1'b1;
    return loaded;
  endfunction

  function automatic void model_record(logic [63:0] data, logic last);
    logic [63:0] expected;
    if (model_position >= model_records.size()) begin
      fail($sformatf("record %016h follows the %0d records of the model", data, model_records.size()));
      return;
    end
    expected = model_records[model_position];
    if (data != expected || last != (expected[63:62] == 2'b01)) begin
      fail($sformatf("record %0d is %016h (tlast %0b), the model's is %016h", model_position, data, last, expected));
      return;
    end
    model_position++;
    checks++;
  endfunction

  // holds res_tready low once count records have been taken, and waits until the next one is offered
  task automatic hold_records(input int count, input longint limit, input string name);
    hold_from = count;
    set_deadline(limit, $sformatf("record %0d was never reached before %s", count, name));
    while (records_total < count || !res_tvalid) begin
      @(posedge clk);
    end
    deadline = -1;
  endtask

  function automatic void compare_slots(logic [31:0] base, logic [31:0] copy, string name);
    logic [31:0] address;
    logic [31:0] other;
    for (int offset = 0; offset < int'(SLOT_BYTES); offset += 16) begin
      address = base + 32'(offset);
      other = copy + 32'(offset);
      if (memory.mem[address[21:4]] != memory.mem[other[21:4]]) begin
        fail($sformatf("%s: slot offset %05h holds %032h at %08h and %032h at %08h", name, offset,
                       memory.mem[address[21:4]], address, memory.mem[other[21:4]], other));
        return;
      end
    end
    checks++;
  endfunction

  // the clusters case tracked whole: 4,800 feature records, the boxes of a full table and the summary, each
  // against the model. The records stop a few cells before the first cell that finds the table full and
  // again at the summary, so that STATUS, irq and FRAME_COUNT are read on both sides of each event.
  task automatic run_clusters();
    logic [31:0] value;
    logic [31:0] overflow_facts [0:0];
    logic [63:0] summary;
    int          overflow_cell;
    int          frame_records;
    longint      first;
    start_case("clusters", 1500000);
    check(case_rows == 480 && expected_count == FEATURES, "clusters case is not a whole frame");
    check_case_counts("clusters");
    frame_records = load_records("tests/cases/clusters/records.hex", -1);
    require_file("tests/cases/clusters/overflow.hex");
    $readmemh("tests/cases/clusters/overflow.hex", overflow_facts);
    overflow_cell = int'(overflow_facts[0]);
    summary = model_records[frame_records - 1];
    check(frame_records == FEATURES + 2 * 32 + 1 && summary == {2'b01, 46'h0, 16'h0060},
          $sformatf("clusters case holds %0d records ending in %016h, not a full table", frame_records, summary));
    check(overflow_cell > 8 && overflow_cell < FEATURES && model_records[overflow_cell][55],
          $sformatf("clusters case names cell %0d as the first overflow", overflow_cell));

    set_phase("stream");
    write_register(REG_IRQ_ENABLE, 32'h1 << BOX_OVERFLOW);
    queue_frame(TEXTURE_CASE, 480);

    set_phase("before the box overflow");
    hold_records(overflow_cell - 8, 900000, "the first overflow cell");
    first = records_total;
    clocks(1000);
    check(records_total == first, "records moved while res_tready was low");
    read_register(REG_STATUS, value);
    check(value == 32'h0, $sformatf("STATUS is %08h %0d cells before the first overflow", value, 8));
    expect_irq(1'b0, "before the box overflow");
    hold_from = -1;

    set_phase("box overflow");
    wait_records(overflow_cell + 1, 20000, "the first overflow cell");
    wait_status(32'h1 << BOX_OVERFLOW, 300, "BOX_OVERFLOW");
    expect_irq(1'b1, "with BOX_OVERFLOW set and enabled");
    write_register(REG_IRQ_ENABLE, 32'h1 << FRAME_DONE);
    expect_irq(1'b0, "with FRAME_DONE alone enabled before the summary");

    set_phase("summary held");
    hold_records(frame_records - 1, 900000, "the summary");
    check(res_tlast && res_tdata == summary, $sformatf("the record offered after the boxes is %016h", res_tdata));
    repeat (20) @(posedge pclk);
    read_register(REG_STATUS, value);
    check(!value[FRAME_DONE], "FRAME_DONE is set while the summary is held");
    expect_irq(1'b0, "while the summary is held");
    expect_register(REG_FRAME_COUNT, {16'd0, 16'd1});
    hold_from = -1;

    set_phase("frame done");
    wait_records(frame_records, 1000, "the summary");
    wait_status(32'h1 << FRAME_DONE, 300, "FRAME_DONE");
    expect_irq(1'b1, "with FRAME_DONE set and enabled");
    repeat (20) @(posedge pclk);
    expect_register(REG_FRAME_COUNT, {16'd1, 16'd1});
    read_register(REG_STATUS, value);
    check((value & ~(32'h1 << BOX_OVERFLOW)) == (32'h1 << FRAME_DONE), $sformatf("STATUS is %08h after the summary", value));
    write_register(REG_STATUS, 32'h1 << FRAME_DONE);
    expect_irq(1'b0, "after FRAME_DONE is cleared");
    check(model_position == frame_records && frames_done == 1, $sformatf("%0d of %0d records compared", model_position, frame_records));
    $display("records compared %0d", model_position);
    $display("FIGURE run_cycles %0d", cycle);
    $display("FIGURE axi_read_busy_pct %0d", (memory.read_handshakes * 100 + cycle / 2) / cycle);
  endtask

  // the clusters frame three times without PREVIOUS_VALID. Frame 0 is only built. Frame 1 runs 40 lines
  // past the 480th and is tracked against frame 0, and every slot base moves in its 240th line, while
  // tracking reads slots 0 and 1. Frame 2 starts in slot 2 at its new base. Frame 1 matches the model's
  // frame tracked against itself, and the run ends once frame 2 is built.
  task automatic run_slot_moves();
    localparam logic [31:0] BASE0 = 32'h0010_0000;
    localparam logic [31:0] BASE1 = 32'h0020_0000;
    localparam logic [31:0] MOVED0 = 32'h0018_0000;
    localparam logic [31:0] MOVED1 = 32'h0028_0000;
    localparam logic [31:0] MOVED2 = 32'h0038_0000;
    logic [31:0] value;
    longint      writes0;
    longint      reads0;
    longint      reads1;
    int          moved_at;
    start_case("clusters", 1100000);
    write_register(REG_STREAM_CONFIG, written[REG_STREAM_CONFIG[6:2]] & ~32'h100);
    commit();
    record_check = CHECK_NONE;
    check(load_records("tests/cases/clusters/repeat.hex", -1) == FEATURES + 1, "repeat.hex is not a frame without boxes");

    // the moved bases hold the case's previous frame, which no read may reach
    memory.load_previous("tests/cases/clusters/previous.hex", MOVED0);
    memory.load_previous("tests/cases/clusters/previous.hex", MOVED1);
    memory.region_low[3] = MOVED0;
    memory.region_high[3] = MOVED0 + SLOT_BYTES;
    memory.region_low[4] = MOVED1;
    memory.region_high[4] = MOVED1 + SLOT_BYTES;
    memory.region_low[5] = MOVED2;
    memory.region_high[5] = MOVED2 + SLOT_BYTES;
    memory.region_count = 6;

    set_phase("frames 0 and 1");
    queue_frame(TEXTURE_CASE, 480);
    queue_frame(TEXTURE_CASE, 240);
    wait_lines(720, 600000);

    set_phase("slot bases moved");
    moved_at = records_total;
    check(moved_at > 0 && moved_at < FEATURES / 2, $sformatf("%0d records of frame 1 when the bases move", moved_at));
    expect_register(REG_STATUS, 32'h0);
    write_register(REG_SLOT_BASE0, MOVED0);
    write_register(REG_SLOT_BASE1, MOVED1);
    write_register(REG_SLOT_BASE2, MOVED2);
    commit();
    writes0 = memory.region_write_bursts[0];
    reads0 = memory.region_read_bursts[0];
    reads1 = memory.region_read_bursts[1];
    for (int y = 240; y < 480; y++) begin
      queue_line(TEXTURE_CASE, y, 640, 639, 1'b0);
    end
    for (int y = 480; y < 520; y++) begin
      queue_line(TEXTURE_NOISE, y, 640, 639, 1'b0);
    end
    wait_stream(400000);

    set_phase("long frame");
    expect_status(LONG_FRAME);
    repeat (20) @(posedge pclk);
    read_register(REG_FRAME_COUNT, value);
    check(value == {16'd0, 16'd2} && frames_started == 2, $sformatf("FRAME_COUNT is %08h after the long frame", value));

    set_phase("frame 2");
    queue_frame(TEXTURE_CASE, 480);
    wait_frame_start(3, 5000);
    clocks(1000);
    expect_register(REG_STATUS, 32'h0);
    repeat (20) @(posedge pclk);
    expect_register(REG_FRAME_COUNT, {16'd0, 16'd3});
    wait_stream(400000);
    clocks(10000);

    set_phase("slots");
    check(records_total >= moved_at + 1000 && records_total < FEATURES,
          $sformatf("frame 1 has %0d records after the move and %0d in all", records_total - moved_at, records_total));
    compare_slots(BASE1, BASE0, "slot 1");
    compare_slots(MOVED2, BASE0, "slot 2 at its moved base");
    check(memory.region_write_bursts[0] == writes0, "slot 0 was written after frame 0");
    check(memory.region_read_bursts[0] > reads0 && memory.region_read_bursts[1] > reads1,
          "tracking read slot 0 or 1 no more after the move");
    check(memory.region_read_bursts[2] == 0 && memory.region_write_bursts[2] == 0, "slot 2 was reached at its first base");
    for (int k = 3; k < 5; k++) begin
      check(memory.region_read_bursts[k] == 0 && memory.region_write_bursts[k] == 0,
            $sformatf("slot %0d was reached at its moved base: %0d reads, %0d writes", k - 3, memory.region_read_bursts[k],
                      memory.region_write_bursts[k]));
    end
    check(memory.region_read_bursts[5] == 0 && memory.region_write_bursts[5] > 0, "frame 2 was not written at its moved base");
    $display("records compared %0d, %0d after the move", model_position, records_total - moved_at);
    $display("FIGURE run_cycles %0d", cycle);
    $display("FIGURE axi_read_busy_pct %0d", (memory.read_handshakes * 100 + cycle / 2) / cycle);
  endtask

  // reset during a commit (interface, Reset during a commit). A and B are the configurations of the
  // commit_reset case, each with its own slot bases and homography, and C is B with another slot 0 base and
  // pixel shift. The sweep gives each configuration its own PIXEL_SHIFT and no PREVIOUS_VALID, so that the
  // first pyramid write of a frame, level 0 row 0 at offset 0 of slot 0, shows SLOT_BASE0 of the stream copy
  // in its address and PIXEL_SHIFT in its data.
  localparam int CONFIG_A = 0;
  localparam int CONFIG_B = 1;
  localparam int CONFIG_C = 2;
  localparam int CONFIG_RESET = 3;
  localparam int CONFIG_NONE = 4;

  localparam int RESET_NONE = 0;
  localparam int RESET_APB = 1;
  localparam int RESET_BOTH = 2;

  localparam real PCLK_NS = 20.0;
  localparam real PRESETN_LOW_NS = 27.3;
  localparam real BOTH_LOW_NS = 47.3;
  localparam real LEAD_LOW_NS = 4.3;
  localparam real LEAD_HIGH_NS = 4.7;
  localparam logic [31:0] BASE_C = 32'h0038_0000;
  localparam int COMMIT_ROWS = 96;
  localparam int COMMIT_RECORDS = 160;

  logic [43:0] config_file [0:1][0:31];
  logic [31:0] config_base [0:3];
  logic [31:0] config_slot [0:1][0:2];
  int          config_shift [0:3];

  real         clk_rise = 0.0;
  logic [31:0] burst_addresses [$];
  logic [7:0]  burst_lengths [$];
  real         commit_time = 0.0;
  real         c1_time = 0.0;
  real         c3_time = 0.0;
  real         reset_time = 0.0;
  real         release_time = 0.0;

  // write bursts in the order of their address handshakes, and the time of the last clk edge
  always @(posedge clk) begin
    clk_rise = $realtime;
    if (rst_n && axi_wr_awvalid && axi_wr_awready) begin
      burst_addresses.push_back(axi_wr_awaddr);
      burst_lengths.push_back(axi_wr_awlen);
    end
  end

  function automatic string config_name(int index);
    case (index)
      CONFIG_A: return "A";
      CONFIG_B: return "B";
      CONFIG_C: return "C";
      CONFIG_RESET: return "the reset bank";
      default: return "none";
    endcase
  endfunction

  // the register files of A and B: the boundary case's first configuration, and its second written over
  // the first, each with the slot bases of the commit_reset case (tests/tb/commit_reset_case.py)
  localparam logic [31:0] SLOT_BASES [0:1][0:2] = '{'{32'h0008_0000, 32'h0010_0000, 32'h0018_0000},
                                                    '{32'h0020_0000, 32'h0028_0000, 32'h0030_0000}};

  task automatic load_configs(input logic sweep);
    logic [43:0] lines [0:31];
    logic [43:0] second [0:31];
    logic [31:0] bases [0:7];
    int          count;
    require_file("tests/cases/boundary/registers.hex");
    require_file("tests/cases/boundary/registers2.hex");
    for (int k = 0; k < 2; k++) begin
      for (int n = 0; n < 32; n++) begin
        lines[n] = {12'hFFF, 32'h0};
        second[n] = {12'hFFF, 32'h0};
      end
      $readmemh("tests/cases/boundary/registers.hex", lines);
      if (k == CONFIG_B) begin
        $readmemh("tests/cases/boundary/registers2.hex", second);
        for (int n = 0; n < 32 && second[n][43:32] != 12'hFFF; n++) begin
          count = 0;
          for (int m = 0; m < 32 && lines[m][43:32] != 12'hFFF; m++) begin
            if (lines[m][43:32] == second[n][43:32]) begin
              lines[m][31:0] = second[n][31:0];
              count++;
            end
          end
          check(count == 1, $sformatf("register %03h of the second boundary configuration is not written once by the first", second[n][43:32]));
        end
      end
      for (int n = 0; n < 32; n++) begin
        for (int slot = 0; slot < 3; slot++) begin
          if (lines[n][43:32] == REG_SLOT_BASE0 + 12'(4 * slot)) begin
            lines[n][31:0] = SLOT_BASES[k][slot];
          end
        end
      end
      config_slot[k] = '{32'h0, 32'h0, 32'h0};
      config_shift[k] = 0;
      for (int n = 0; n < 32; n++) begin
        config_file[k][n] = lines[n];
        for (int slot = 0; slot < 3; slot++) begin
          if (lines[n][43:32] == REG_SLOT_BASE0 + 12'(4 * slot)) begin
            config_slot[k][slot] = lines[n][31:0];
          end
        end
        if (lines[n][43:32] == REG_STREAM_CONFIG) begin
          config_shift[k] = int'(lines[n][3:0]);
        end
      end
    end
    config_base[CONFIG_A] = config_slot[CONFIG_A][0];
    config_base[CONFIG_B] = config_slot[CONFIG_B][0];
    config_base[CONFIG_C] = BASE_C;
    config_shift[CONFIG_C] = 4;
    config_base[CONFIG_RESET] = '0;
    config_shift[CONFIG_RESET] = 0;
    if (sweep) begin
      config_shift[CONFIG_A] = 2;
      config_shift[CONFIG_B] = 3;
    end
    // the slots of A and B, slot 0 of C and of the reset bank lie apart inside the bench memory
    bases = '{config_slot[0][0], config_slot[0][1], config_slot[0][2], config_slot[1][0], config_slot[1][1],
              config_slot[1][2], BASE_C, 32'h0};
    for (int k = 0; k < 8; k++) begin
      check(bases[k][11:0] == 12'h0 && bases[k] + SLOT_BYTES <= 32'h0040_0000,
            $sformatf("a slot base of the commit runs is %08h", bases[k]));
      for (int other = k + 1; other < 8; other++) begin
        check(bases[k] >= bases[other] + SLOT_BYTES || bases[other] >= bases[k] + SLOT_BYTES,
              $sformatf("slots at %08h and %08h overlap", bases[k], bases[other]));
      end
    end
    // every pair of pixel shifts of the sweep gives a different first row
    if (sweep) begin
      for (int k = 0; k < 4; k++) begin
        for (int other = k + 1; other < 4; other++) begin
          check(rows_differ(config_shift[k], config_shift[other]),
                $sformatf("%s and %s reduce the first row alike", config_name(k), config_name(other)));
        end
      end
    end
  endtask

  task automatic write_config(input int index, input logic sweep);
    for (int n = 0; n < 32 && config_file[index][n][43:32] != 12'hFFF; n++) begin
      write_register(config_file[index][n][43:32], config_file[index][n][31:0]);
    end
    if (sweep) begin
      write_register(REG_STREAM_CONFIG, 32'(config_shift[index]));
    end
  endtask

  // C over a completed B: its slot 0 base and pixel shift
  task automatic write_config_c();
    write_register(REG_SLOT_BASE0, config_base[CONFIG_C]);
    write_register(REG_STREAM_CONFIG, 32'(config_shift[CONFIG_C]));
  endtask

  // both resets, then A committed
  task automatic known_state(input logic sweep);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    presetn = 1'b0;
    hold_from = -1;
    abort_stream();
    restart_records();
    release_resets();
    write_config(CONFIG_A, sweep);
    commit();
  endtask

  function automatic real next_clk_rise(real after);
    return clk_rise + period_ns * ($floor((after - clk_rise) / period_ns) + 1.0);
  endfunction

  // waits for a pclk negedge from which a COMMIT write raises its request (three pclk edges after its access
  // edge, which comes 1.5 pclk periods after the negedge) 4.3 to 4.7 ns before a clk edge, so that every
  // step meets C1 at the same distance from the write and no whole-ns step lands on it
  task automatic wait_phase();
    real lead;
    do begin
      @(negedge pclk);
      lead = next_clk_rise($realtime + 4.5 * PCLK_NS) - ($realtime + 4.5 * PCLK_NS);
    end while (lead < LEAD_LOW_NS || lead >= LEAD_HIGH_NS);
  endtask

  // writes COMMIT and asserts presetn, with rst_n for RESET_BOTH, delay ns after the access edge of the
  // write, or after C1 if from_c1. C1 is the first clk edge after the request rises three pclk edges after the
  // access edge, and C3 two clk edges later (interface, Reset during a commit). Both are predicted from the
  // clock edges before the write and then taken from the clk port.
  task automatic reset_commit(input int mode, input real delay, input logic from_c1, input logic aligned);
    real  start;
    real  predicted_c1;
    logic ready;
    logic error;
    if (aligned) begin
      wait_phase();
    end else if ($realtime != apb_drive_time) begin
      @(negedge pclk);
    end
    start = $realtime;
    predicted_c1 = next_clk_rise(start + 4.5 * PCLK_NS);
    reset_time = (from_c1 ? predicted_c1 : start + 1.5 * PCLK_NS) + delay;
    ready = 1'b0;
    error = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = REG_COMMIT;
    apb_pwdata = 32'h1;
    fork
      begin
        @(negedge pclk);
        apb_penable = 1'b1;
        @(posedge pclk);
        commit_time = $realtime;
        ready = apb_pready;
        error = apb_pslverr;
        @(negedge pclk);
        apb_drive_time = $realtime;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
      begin
        repeat (5) @(posedge pclk);
        @(posedge clk);
        c1_time = $realtime;
        repeat (2) @(posedge clk);
        c3_time = $realtime;
      end
      begin
        if (mode != RESET_NONE) begin
          #(reset_time - start);
          presetn = 1'b0;
          if (mode == RESET_BOTH) begin
            rst_n = 1'b0;
          end
          #(mode == RESET_BOTH ? BOTH_LOW_NS : PRESETN_LOW_NS);
          presetn = 1'b1;
          rst_n = 1'b1;
          release_time = $realtime;
        end
      end
    join
    check(commit_time - start - 1.5 * PCLK_NS < 0.001 && start + 1.5 * PCLK_NS - commit_time < 0.001
          && c1_time - predicted_c1 < 0.001 && predicted_c1 - c1_time < 0.001,
          $sformatf("the COMMIT access edge at %.3f ns and C1 at %.3f ns, predicted at %.3f ns and %.3f ns", commit_time,
                    c1_time, start + 1.5 * PCLK_NS, predicted_c1));
    check(c1_time - commit_time - 2.0 * PCLK_NS > 0.05, $sformatf("C1 at %.3f ns meets the rise of the request", c1_time));
    if (mode == RESET_NONE || reset_time > commit_time) begin
      check(ready && !error, "the COMMIT write did not complete without pslverr");
    end
  endtask

  // COMMIT, read with its setup edge at least five pclk edges after presetn rises: the release takes two,
  // and CONFIGURED, which crosses from the core, is cleared by presetn and crosses again through a two-flop
  // synchronizer (interface, Reset during a commit)
  task automatic read_commit(output logic [31:0] value);
    if ($realtime < release_time + 3.0 * PCLK_NS) begin
      #(release_time + 3.0 * PCLK_NS - $realtime);
    end
    @(posedge pclk);
    read_register(REG_COMMIT, value);
  endtask

  function automatic logic rows_differ(int shift, int other);
    for (int x = 0; x < 640; x++) begin
      if (reduce(sample(TEXTURE_NOISE, x, 0), shift) != reduce(sample(TEXTURE_NOISE, x, 0), other)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic first_row_holds(logic [31:0] base, int shift);
    for (int x = 0; x < 640; x++) begin
      if (dram_byte(base + 32'(x)) != reduce(sample(TEXTURE_NOISE, x, 0), shift)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // streams two lines of a new frame and names the configuration whose slot 0 base the first pyramid write
  // addresses. Its row must carry the pixel shift of the same configuration; a burst anywhere else, or a row
  // reduced by another configuration's shift, is a mix and fails.
  task automatic first_write(output int seen);
    longint      beats;
    logic [31:0] address;
    int          shift;
    burst_addresses.delete();
    burst_lengths.delete();
    for (int k = 0; k < 4; k++) begin
      for (int w = 0; w < 40; w++) begin
        memory.mem[config_base[k][21:4] + 18'(w)] = '0;
      end
    end
    beats = memory.write_handshakes;
    queue_frame(TEXTURE_NOISE, 2);
    set_deadline(4000, "no pyramid write of 40 beats within 4000 cycles of the frame");
    while (burst_addresses.size() == 0 || memory.write_handshakes < beats + 40) begin
      @(posedge clk);
    end
    deadline = -1;
    address = burst_addresses[0];
    seen = CONFIG_NONE;
    for (int k = 0; k < 4; k++) begin
      seen = address == config_base[k] ? k : seen;
    end
    shift = -1;
    for (int k = 8; k >= 0; k--) begin
      shift = first_row_holds(address, k) ? k : shift;
    end
    check(seen != CONFIG_NONE && burst_lengths[0] == 8'd39,
          $sformatf("the first pyramid write is %0d beats at %08h, no slot 0 base", burst_lengths[0] + 1, address));
    check(shift == config_shift[seen], $sformatf("the first row, at the slot 0 base of %s, is reduced by %0d, not by %0d",
                                                 config_name(seen), shift, config_shift[seen]));
  endtask

  // beats of a frame are taken and dropped while the core holds no configuration
  task automatic expect_dropped(input string why);
    longint beats;
    burst_addresses.delete();
    beats = beats_accepted;
    queue_frame(TEXTURE_NOISE, 2);
    wait_stream(3000);
    clocks(300);
    check(beats_accepted == beats + 1280 && burst_addresses.size() == 0,
          $sformatf("%0d beats taken and %0d bursts written %s", beats_accepted - beats, burst_addresses.size(), why));
  endtask

  function automatic void sweep_regions();
    for (int k = 0; k < 4; k++) begin
      memory.region_low[k] = config_base[k];
      memory.region_high[k] = config_base[k] + SLOT_BYTES;
    end
    memory.region_count = 4;
  endfunction

  // the configuration that the table names for the phase of the reset just taken
  function automatic int named_outcome(int mode, int held, int committed);
    if (mode == RESET_BOTH) begin
      return CONFIG_NONE;
    end
    return (mode == RESET_NONE || reset_time >= c1_time) ? committed : held;
  endfunction

  function automatic string phase_text();
    if (reset_time < commit_time) begin
      return $sformatf("%.2f ns before the COMMIT access edge", commit_time - reset_time);
    end else if (reset_time < c1_time) begin
      return $sformatf("%.2f ns before C1", c1_time - reset_time);
    end else if (reset_time < c3_time) begin
      return $sformatf("%.2f ns after C1, before C3", reset_time - c1_time);
    end
    return $sformatf("%.2f ns after C3", reset_time - c3_time);
  endfunction

  // B committed over A with no reset. COMMIT is read back to back from skip pclk cycles after the write,
  // and the access edge of the first read without COMMIT_PENDING bounds the span.
  task automatic measure_span(input int skip, output real span);
    logic [31:0] value;
    int          seen;
    known_state(1'b1);
    write_config(CONFIG_B, 1'b1);
    reset_commit(RESET_NONE, 0.0, 1'b0, 1'b1);
    repeat (skip) @(negedge pclk);
    set_deadline(3000, "COMMIT_PENDING never fell");
    do begin
      read_register(REG_COMMIT, value);
      span = $realtime - 0.5 * PCLK_NS - commit_time;
    end while (value[0]);
    deadline = -1;
    check(value == 32'h2, $sformatf("COMMIT reads %08h once the commit has completed", value));
    first_write(seen);
    check(seen == CONFIG_B, $sformatf("the frame after a commit of B with no reset is written for %s", config_name(seen)));
  endtask

  // one step over A: B written, COMMIT with the reset at the given delay, COMMIT read and the frame's
  // first write. Returns the outcome and whether it and COMMIT are as the table names them.
  task automatic commit_step(input int mode, input real delay, input logic from_c1, input string name,
                             output int seen, output logic good);
    logic [31:0] value;
    int          named;
    logic [31:0] expected;
    known_state(1'b1);
    write_config(CONFIG_B, 1'b1);
    reset_commit(mode, delay, from_c1, 1'b1);
    named = named_outcome(mode, CONFIG_A, CONFIG_B);
    read_commit(value);
    expected = named == CONFIG_NONE ? 32'h0 : 32'h2;
    if (mode == RESET_BOTH) begin
      expect_dropped("after rst_n and presetn together");
      seen = CONFIG_NONE;
    end else begin
      first_write(seen);
    end
    good = seen == named && value == expected;
    $display("%s: reset %s, COMMIT %08h, frame written for %s%s", name, phase_text(), value, config_name(seen),
             good ? "" : $sformatf(" -- expected COMMIT %08h and %s", expected, config_name(named)));
    checks++;
  endtask

  task automatic run_commit_reset();
    real         span;
    real         other;
    int          seen;
    int          last;
    int          steps;
    int          count_a;
    int          count_b;
    int          between;
    int          changes;
    int          change_step;
    int          first_c1_step;
    int          wrong;
    logic        good;
    logic [31:0] value;
    watchdog_limit = 1000000;
    load_configs(1'b1);
    sweep_regions();

    set_phase("span");
    measure_span(0, span);
    measure_span(1, other);
    span = other < span ? other : span;
    $display("span %0.0f ns from the COMMIT access edge to the first COMMIT read without COMMIT_PENDING", span);
    $display("C1 %.2f ns and C3 %.2f ns after the access edge", c1_time - commit_time, c3_time - commit_time);
    check(span > c3_time - commit_time, $sformatf("COMMIT_PENDING fell %0.0f ns after the write, before C3", span));

    set_phase("sweep");
    steps = 0;
    count_a = 0;
    count_b = 0;
    between = 0;
    changes = 0;
    change_step = -1;
    first_c1_step = -1;
    wrong = 0;
    last = CONFIG_NONE;
    for (int d = 0; d <= int'($floor(span)); d++) begin
      commit_step(RESET_APB, real'(d), 1'b0, $sformatf("d %0d ns", d), seen, good);
      wrong += int'(!good);
      count_a += int'(seen == CONFIG_A);
      count_b += int'(seen == CONFIG_B);
      between += int'(reset_time >= c1_time && reset_time < c3_time);
      if (first_c1_step < 0 && reset_time >= c1_time) begin
        first_c1_step = d;
      end
      if (d > 0 && seen != last) begin
        changes++;
        change_step = change_step < 0 ? d : change_step;
      end
      last = seen;
      steps++;
    end
    $display("steps %0d: %0d between C1 and C3, %0d gave A, %0d gave B, %0d other", steps, between, count_a, count_b,
             steps - count_a - count_b);
    $display("outcome changes %0d times, first at d %0d ns; C1 first passed at d %0d ns", changes, change_step,
             first_c1_step);
    check(wrong == 0, $sformatf("%0d of %0d steps differ from the table", wrong, steps));
    check(changes == 1 && change_step == first_c1_step,
          $sformatf("the outcome changes %0d times, first at d %0d ns, and C1 is first passed at d %0d ns", changes,
                    change_step, first_c1_step));
    check(between >= 3 && count_a > 0 && count_b > 0, $sformatf("%0d steps between C1 and C3", between));

    // the row of the table before the COMMIT write completes, in its access phase
    set_phase("reset in the access phase");
    commit_step(RESET_APB, -5.0, 1'b0, "access phase", seen, good);
    check(good, "a reset in the access phase of COMMIT");

    set_phase("rst_n with presetn");
    commit_step(RESET_BOTH, -3.0, 1'b1, "both before C1", seen, good);
    check(good, "rst_n with presetn before C1");
    commit_step(RESET_BOTH, 8.0, 1'b1, "both between C1 and C3", seen, good);
    check(good, "rst_n with presetn between C1 and C3");
    expect_dropped("after rst_n and presetn, before the next COMMIT");
    write_config(CONFIG_B, 1'b1);
    commit();
    first_write(seen);
    check(seen == CONFIG_B, $sformatf("the frame after the next COMMIT is written for %s", config_name(seen)));
    commit_step(RESET_BOTH, 60.0, 1'b1, "both after C3", seen, good);
    check(good, "rst_n with presetn after C3");

    // presetn between C1 and C3 leaves B in the core, but no COMMIT has completed since its release, so
    // nothing is sent again after rst_n
    set_phase("rst_n after an interrupted commit");
    commit_step(RESET_APB, 8.0, 1'b1, "presetn between C1 and C3", seen, good);
    check(good, "presetn between C1 and C3");
    abort_stream();
    #(period_ns * 0.3);
    rst_n = 1'b0;
    clocks(6);
    #(period_ns * 0.41);
    rst_n = 1'b1;
    repeat (20) @(posedge pclk);
    expect_register(REG_COMMIT, 32'h0);
    expect_dropped("after rst_n that followed an interrupted commit");

    // a second COMMIT right after the first has completed, of the same bank or of C
    set_phase("back to back");
    for (int k = 0; k < 4; k++) begin
      known_state(1'b1);
      write_config(CONFIG_B, 1'b1);
      commit();
      if (k > 0) begin
        write_config_c();
      end
      reset_commit(RESET_APB, k == 1 ? -3.0 : (k == 3 ? 60.0 : 8.0), 1'b1, 1'b0);
      read_commit(value);
      first_write(seen);
      $display("back to back %s: reset %s, COMMIT %08h, frame written for %s", k == 0 ? "B" : "C", phase_text(), value,
               config_name(seen));
      check(value == 32'h2 && seen == named_outcome(RESET_APB, CONFIG_B, k == 0 ? CONFIG_B : CONFIG_C),
            $sformatf("back to back: COMMIT %08h, frame written for %s", value, config_name(seen)));
    end
  endtask

  // three steps with a tracked frame each, whose first 160 records are compared with the model's records of
  // A or B: presetn before C1, between C1 and C3, and after C3. The frame is the boundary case's, tracked
  // against its previous pyramid in slot 2 of either configuration. This run is started by name only and is
  // not among the listed runs, since its tracked frames take more time than the bench's budget leaves.
  task automatic run_commit_reset_frames();
    logic [31:0] value;
    int          named;
    int          own;
    int          other;
    string       path;
    real         delays [0:2];
    delays = '{-3.0, 8.0, 47.0};
    watchdog_limit = 1000000;
    load_configs(1'b0);
    require_file("tests/cases/boundary/frame.hex");
    require_file("tests/cases/boundary/previous.hex");
    require_file("tests/cases/commit_reset/expected_a.hex");
    require_file("tests/cases/commit_reset/expected_b.hex");
    $readmemh("tests/cases/boundary/frame.hex", frame_words);
    pixel_shift = config_shift[CONFIG_A];
    for (int k = 0; k < 2; k++) begin
      for (int slot = 0; slot < 3; slot++) begin
        memory.region_low[3 * k + slot] = config_slot[k][slot];
        memory.region_high[3 * k + slot] = config_slot[k][slot] + SLOT_BYTES;
      end
      memory.load_previous("tests/cases/boundary/previous.hex", config_slot[k][2]);
    end
    memory.region_count = 6;

    for (int step = 0; step < 3; step++) begin
      set_phase($sformatf("tracked frame %0d", step));
      known_state(1'b0);
      write_config(CONFIG_B, 1'b0);
      reset_commit(RESET_APB, delays[step], 1'b1, 1'b1);
      named = named_outcome(RESET_APB, CONFIG_A, CONFIG_B);
      read_commit(value);
      check(value == 32'h2, $sformatf("COMMIT reads %08h after presetn", value));
      model_records.delete();
      model_position = 0;
      path = named == CONFIG_A ? "tests/cases/commit_reset/expected_a.hex" : "tests/cases/commit_reset/expected_b.hex";
      check(load_records(path, COMMIT_RECORDS) == COMMIT_RECORDS, {"too few records in ", path});
      for (int k = 0; k < 6; k++) begin
        memory.region_write_bursts[k] = 0;
        memory.region_read_bursts[k] = 0;
      end
      hold_from = COMMIT_RECORDS;
      queue_frame(TEXTURE_CASE, COMMIT_ROWS);
      wait_records(COMMIT_RECORDS, 300000, "the compared records");
      model_check = 1'b0;
      check(model_position == COMMIT_RECORDS, $sformatf("%0d of %0d records compared", model_position, COMMIT_RECORDS));
      own = 3 * named;
      other = 3 * (1 - named);
      check(memory.region_write_bursts[own] > 0 && memory.region_read_bursts[own + 2] > 0,
            $sformatf("the frame was not written to slot 0 and tracked from slot 2 of %s", config_name(named)));
      for (int k = 0; k < 3; k++) begin
        check(memory.region_write_bursts[other + k] == 0 && memory.region_read_bursts[other + k] == 0,
              $sformatf("slot %0d of %s was reached: %0d writes, %0d reads", k, config_name(1 - named),
                        memory.region_write_bursts[other + k], memory.region_read_bursts[other + k]));
      end
      $display("tracked frame %0d: reset %s, %0d records match the model's records of %s", step, phase_text(),
               model_position, config_name(named));
    end
  endtask

`ifdef OFE_INSIDE
  // the core's configuration fields, and those that a register file of A or B, or the reset, gives
  typedef struct packed {
    logic [3:0]       pixel_shift;
    logic             previous_valid;
    logic [25:0]      eigen_threshold;
    logic [2:0][19:0] slot_base;
    logic [2:0]       iter_max;
    logic [7:0]       epsilon;
    logic [15:0]      outlier_threshold;
    logic [31:0]      w_minimum;
    logic [8:0][31:0] homography;
  } core_config_t;

  // nets inside the design: the window-sum monitor, the core's configuration and the delayed presetn
  ofe_tb_inside #(.config_t(core_config_t), .PCLK_NS(PCLK_NS)) internals (
    .clk   (clk),
    .rst_n (rst_n)
  );

  function automatic core_config_t config_fields(int index);
    logic [31:0]  values [0:31];
    logic [11:0]  address;
    core_config_t fields;
    for (int k = 0; k < 32; k++) begin
      values[k] = '0;
    end
    values[REG_EIGEN_THRESHOLD[6:2]] = 32'h1000;
    values[REG_TRACK_CONFIG[6:2]] = 32'h0405;
    values[REG_OUTLIER_THRESHOLD[6:2]] = 32'h0080;
    values[REG_W_MINIMUM[6:2]] = 32'h8000;
    values[REG_H0[6:2]] = 32'h0001_0000;
    values[REG_H0[6:2] + 4] = 32'h0001_0000;
    values[REG_H0[6:2] + 8] = 32'h0001_0000;
    if (index == CONFIG_A || index == CONFIG_B) begin
      for (int n = 0; n < 32 && config_file[index][n][43:32] != 12'hFFF; n++) begin
        address = config_file[index][n][43:32];
        values[address[6:2]] = config_file[index][n][31:0];
      end
      values[REG_STREAM_CONFIG[6:2]] = 32'(config_shift[index]);
    end
    fields.pixel_shift = values[REG_STREAM_CONFIG[6:2]][3:0];
    fields.previous_valid = values[REG_STREAM_CONFIG[6:2]][8];
    fields.eigen_threshold = values[REG_EIGEN_THRESHOLD[6:2]][25:0];
    for (int slot = 0; slot < 3; slot++) begin
      fields.slot_base[slot] = values[REG_SLOT_BASE0[6:2] + slot][31:12];
    end
    fields.iter_max = values[REG_TRACK_CONFIG[6:2]][2:0] == 3'd0 ? 3'd1
                      : (values[REG_TRACK_CONFIG[6:2]][2:0] > 3'd5 ? 3'd5 : values[REG_TRACK_CONFIG[6:2]][2:0]);
    fields.epsilon = values[REG_TRACK_CONFIG[6:2]][15:8];
    fields.outlier_threshold = values[REG_OUTLIER_THRESHOLD[6:2]][15:0];
    fields.w_minimum = values[REG_W_MINIMUM[6:2]];
    for (int k = 0; k < 9; k++) begin
      fields.homography[k] = values[REG_H0[6:2] + k];
    end
    return fields;
  endfunction

  function automatic int held_config();
    core_config_t held;
    held = internals.core_config();
    for (int k = CONFIG_A; k <= CONFIG_RESET; k++) begin
      if (k != CONFIG_C && held == config_fields(k)) begin
        return k;
      end
    end
    return CONFIG_NONE;
  endfunction
`endif

  real pclk_rise = 0.0;

  always @(posedge pclk) begin
    pclk_rise = $realtime;
  end

  function automatic real next_pclk_rise(real after);
    return pclk_rise + PCLK_NS * ($floor((after - pclk_rise) / PCLK_NS) + 1.0);
  endfunction

  // a COMMIT written at the pclk edge that raises the request of the send after rst_n alone waits with its
  // copy pending. presetn then comes lead ns before the next pclk edge P1, and the core captures at C3 of the
  // send, after P1. Where the checks on internal nets are built in, presetn reaches commit_copy, and bank_load
  // where the RTL has it, 0.3 pclk periods late, so that P1 finds the request cleared and the copy still
  // pending. Without them the same sequence is judged by COMMIT and by the frame that follows.
  task automatic late_presetn(input real lead, output int seen);
    real         release_at;
    real         core_release;
    real         first_edge;
    real         request_edge;
    real         access_edge;
    real         c1;
    real         edge_time;
    logic        ready;
    logic        error;
    logic [31:0] value;
`ifdef OFE_INSIDE
    int          held;
`endif
    known_state(1'b1);
    write_config(CONFIG_B, 1'b1);

    // rst_n released where the request rises 4.5 to 7.5 ns before a clk edge, so that C3 falls after P1
    #(period_ns * 0.3);
    rst_n = 1'b0;
    clocks(6);
    do begin
      @(negedge pclk);
      release_at = $realtime + 1.0;
      core_release = next_clk_rise(release_at) + period_ns;
      first_edge = next_pclk_rise(core_release);
      request_edge = first_edge + 2.0 * PCLK_NS;
      c1 = next_clk_rise(request_edge);
    end while (c1 - request_edge < 4.5 || c1 - request_edge > 7.5 || first_edge - core_release < 1.0);
    edge_time = request_edge + PCLK_NS;
    #(release_at - $realtime);
    rst_n = 1'b1;

    #(first_edge + 0.5 * PCLK_NS + 0.1 - $realtime);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = REG_COMMIT;
    apb_pwdata = 32'h1;
    fork
      begin
        @(negedge pclk);
        apb_penable = 1'b1;
        @(posedge pclk);
        access_edge = $realtime;
        ready = apb_pready;
        error = apb_pslverr;
        @(negedge pclk);
        apb_drive_time = $realtime;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
      begin
        #(edge_time - lead - $realtime);
`ifdef OFE_INSIDE
        internals.hold_copy();
`endif
        presetn = 1'b0;
        #(PRESETN_LOW_NS);
        presetn = 1'b1;
        release_time = $realtime;
      end
`ifdef OFE_INSIDE
      internals.late_reset(request_edge, edge_time, lead);
`endif
    join

    // the order of events that the fault needs
    check(ready && !error && access_edge - request_edge < 0.001 && request_edge - access_edge < 0.001,
          $sformatf("the COMMIT access edge at %.3f ns, the request predicted at %.3f ns", access_edge, request_edge));
    check(c1 + 2.0 * period_ns > edge_time + 0.5 && c1 + 2.0 * period_ns < edge_time - lead + 2.0 * period_ns,
          $sformatf("C3 at %.2f ns, P1 at %.2f ns", c1 + 2.0 * period_ns, edge_time));

`ifdef OFE_INSIDE
    held = held_config();
`endif
    read_commit(value);
    first_write(seen);
    $display("presetn %.1f ns before P1, C1 %.2f ns after the request, C3 %.2f ns after P1: COMMIT %08h, frame written for %s",
             lead, c1 - request_edge, c1 + 2.0 * period_ns - edge_time, value, config_name(seen));
`ifdef OFE_INSIDE
    $display("the core holds %s", held == CONFIG_NONE ? "a mix of fields" : config_name(held));
    check(held == CONFIG_A || held == CONFIG_B,
          $sformatf("the core holds %s after presetn %.1f ns before P1", held == CONFIG_NONE ? "a mix of fields" : config_name(held),
                    lead));
    check(seen == held, $sformatf("the frame after presetn is written for %s, the core holds %s", config_name(seen),
                                  config_name(held)));
`endif
    check(value == 32'h2, $sformatf("COMMIT reads %08h after presetn during the send", value));
    check(seen == CONFIG_A || seen == CONFIG_B,
          $sformatf("the frame after presetn %.1f ns before P1 is written for %s", lead, config_name(seen)));
  endtask

  // presetn near the pclk edge at which bank_load is high, two edges after the COMMIT access edge, with C1
  // 0.4 to 0.8 ns after that edge. Where the checks on internal nets are built in, presetn reaches some flops
  // of the commit late, by the delays of a reset order; elsewhere it reaches every flop at the pin.
  localparam real C1_LOW_NS = 0.4;
  localparam real C1_HIGH_NS = 0.8;
  localparam real LATE_NS = 0.3 * PCLK_NS;

  // delays of the slot-base shadows, bank_load, the request flops and the core's presetn synchronizer
  function automatic void reset_order(int order, output real delays [0:3], output string name);
    case (order)
      0: begin
        delays = '{0.0, LATE_NS, LATE_NS, LATE_NS};
        name = "shadows early";
      end
      1: begin
        delays = '{0.0, 0.0, LATE_NS, LATE_NS};
        name = "bank_load early";
      end
      2: begin
        delays = '{0.0, LATE_NS, 0.0, 0.0};
        name = "bank_load alone late";
      end
      3: begin
        delays = '{0.0, LATE_NS, LATE_NS, 0.0};
        name = "core synchronizer early";
      end
      4: begin
        delays = '{LATE_NS, LATE_NS, LATE_NS, LATE_NS};
        name = "slot bases late";
      end
      default: begin
        delays = '{0.0, 0.5 * LATE_NS, LATE_NS, LATE_NS};
        name = "bank_load between";
      end
    endcase
  endfunction

  task automatic wait_load_phase();
    real lag;
    do begin
      @(negedge pclk);
      lag = next_clk_rise($realtime + 3.5 * PCLK_NS) - ($realtime + 3.5 * PCLK_NS);
    end while (lag < C1_LOW_NS || lag >= C1_HIGH_NS);
  endtask

  function automatic string offset_text(real offset);
    if (offset < 0.0) begin
      return $sformatf("%.1f ns before", -offset);
    end
    return $sformatf("%.1f ns after", offset);
  endfunction

  // B written over A, then COMMIT with presetn offset ns from the load edge (negative before it). fresh starts
  // from both resets and a committed A, and stream judges the outcome by the next frame's first write too.
  task automatic load_edge_presetn(input int order, input real offset, input logic fresh, input logic stream);
    real         delays [0:3];
    string       name;
    real         start;
    real         edge_time;
    real         access_edge;
    real         c1;
    logic        ready;
    logic        error;
    logic [31:0] value;
    int          seen;
`ifdef OFE_INSIDE
    logic        load_high;
    logic        slots_reset;
    logic [19:0] expected_base;
    int          held;
`endif
    reset_order(order, delays, name);
`ifndef OFE_INSIDE
    name = "every flop at the pin";
`endif
    if (fresh) begin
      known_state(1'b1);
    end
    write_config(CONFIG_B, 1'b1);
    wait_load_phase();
    start = $realtime;
    edge_time = start + 3.5 * PCLK_NS;
    c1 = next_clk_rise(edge_time);
    reset_time = edge_time + offset;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = REG_COMMIT;
    apb_pwdata = 32'h1;
    fork
      begin
        @(negedge pclk);
        apb_penable = 1'b1;
        @(posedge pclk);
        access_edge = $realtime;
        ready = apb_pready;
        error = apb_pslverr;
        @(negedge pclk);
        apb_drive_time = $realtime;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
      begin
        #(reset_time - $realtime);
`ifdef OFE_INSIDE
        internals.hold_groups(delays);
`endif
        presetn = 1'b0;
        fork
`ifdef OFE_INSIDE
          internals.delayed_groups(delays);
`endif
          begin
            #(PRESETN_LOW_NS);
            presetn = 1'b1;
            release_time = $realtime;
          end
        join
      end
`ifdef OFE_INSIDE
      internals.watch_load_edge(edge_time, c1);
`endif
    join
    check(ready && !error && access_edge + 2.0 * PCLK_NS - edge_time < 0.001 && edge_time - access_edge - 2.0 * PCLK_NS < 0.001,
          $sformatf("the COMMIT access edge at %.3f ns, the load edge predicted at %.3f ns", access_edge, edge_time));
    read_commit(value);
    $display("presetn %s the load edge, %s, C1 %.2f ns after it: COMMIT %08h", offset_text(offset), name, c1 - edge_time,
             value);
    check(value == 32'h2, $sformatf("COMMIT reads %08h after presetn %s the load edge", value, offset_text(offset)));

`ifdef OFE_INSIDE
    // the bank loads at the edge unless presetn reached bank_load first, and takes reset slot bases if it
    // reached the shadows first
    load_high = offset > 0.0 || offset + delays[1] > 0.0;
    slots_reset = offset < 0.0 && offset + delays[0] < 0.0;
    expected_base = !load_high ? internals.bank_base_before_edge : (slots_reset ? 20'h0 : config_slot[CONFIG_B][0][31:12]);
    held = held_config();
    $display("  bank slot 0 base %05h after the edge, request taken at C1 %0b, the core holds %s", internals.bank_base_after_edge,
             internals.request_at_c1, held == CONFIG_NONE ? "a mix of fields" : config_name(held));
    check(internals.load_at_edge == load_high && internals.bank_base_after_edge == expected_base,
          $sformatf("bank_load %0b at the load edge and slot 0 base %05h after it, expected %0b and %05h",
                    internals.load_at_edge, internals.bank_base_after_edge, load_high, expected_base));
    check(delays[2] == 0.0 || offset + delays[2] > c1 - edge_time,
          $sformatf("the request flops take presetn %.2f ns after the load edge, before C1", offset + delays[2]));
    check(held == CONFIG_A || held == CONFIG_B,
          $sformatf("the core holds %s after presetn %s the load edge (%s)", held == CONFIG_NONE ? "a mix of fields"
                    : config_name(held), offset_text(offset), name));
`endif
    if (stream) begin
      first_write(seen);
      $display("  frame written for %s", config_name(seen));
`ifdef OFE_INSIDE
      check(seen == held, $sformatf("the frame after presetn is written for %s, the core holds %s", config_name(seen),
                                    config_name(held)));
`endif
      check(seen == CONFIG_A || seen == CONFIG_B,
            $sformatf("the frame after presetn %s the load edge (%s) is written for %s", offset_text(offset), name,
                      config_name(seen)));
    end
  endtask

  task automatic run_commit_order();
    real   leads [0:2];
    real   offsets [0:5];
    real   delays [0:3];
    string name;
    int    seen;
    leads = '{1.0, 3.0, 5.0};
    offsets = '{-5.0, -3.0, -1.0, -0.2, 1.0, 4.0};
    watchdog_limit = 400000;
    load_configs(1'b1);
    sweep_regions();
    for (int step = 0; step < 3; step++) begin
      set_phase($sformatf("presetn %.0f ns before P1", leads[step]));
      late_presetn(leads[step], seen);
    end

    // the shadows early and the load and request flops late, around the load edge
    for (int step = 0; step < 6; step++) begin
      set_phase($sformatf("presetn %s the load edge", offset_text(offsets[step])));
      load_edge_presetn(0, offsets[step], 1'b1, 1'b1);
    end

    // other orders, 1 ns before the load edge
    for (int order = 1; order < 5; order++) begin
      reset_order(order, delays, name);
      set_phase($sformatf("presetn 1.0 ns before the load edge, %s", name));
      load_edge_presetn(order, -1.0, 1'b1, 1'b1);
    end

    // bank_load reset before the load edge and the request flops after it, at a commit and at the one that
    // software writes after it, when the bank may hold what the first one loaded
    set_phase("presetn 1.0 ns before the load edge, bank_load between");
    load_edge_presetn(5, -1.0, 1'b1, 1'b0);
    set_phase("presetn 4.0 ns before the load edge of the next COMMIT");
    load_edge_presetn(5, -4.0, 1'b0, 1'b1);
  endtask

  initial begin
    for (int k = 0; k < 8; k++) begin
      error_policy[k] = ERRORS_NONE;
    end
    for (int k = 0; k < FEATURES; k++) begin
      loose[k] = 1'b0;
    end
    $timeformat(-9, 1, " ns", 0);
    defaults_written();
    cluster_clear();
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test given");
    end
    case (test_name)
      "workload": run_throughput(1'b0);
      "virus": run_throughput(1'b1);
      "margin": run_margin();
      "homography": run_homography();
      "boundary": run_boundary();
      "errors": run_errors();
      "slot_error": run_slot_error();
      "resets": run_resets();
      "registers": run_registers();
      "bist": run_bist();
      "write_stall": run_write_stall();
      "back_to_back": run_back_to_back(1'b0);
      "back_to_back_tracked": run_back_to_back(1'b1);
      "clusters": run_clusters();
      "slot_moves": run_slot_moves();
      "commit_reset": run_commit_reset();
      "commit_reset_frames": run_commit_reset_frames();
      "commit_order": run_commit_order();
      default: fail({"unknown test ", test_name});
    endcase
    pass();
  end

endmodule
