package engine_test_pkg;

  localparam int LEVEL_OFFSET [3] = '{32'h0000_0000, 32'h0004_B000, 32'h0005_DC00};
  localparam int DESCRIPTOR_OFFSET = 32'h0006_2700;
  localparam int DESCRIPTOR_PITCH = 38400;
  localparam int SLOT_SIZE = 32'h0007_E900;
  localparam int TEMPLATE_WRITES = 30;
  localparam int REGION_WRITES = 100;

  // scenario, shared by the testbench, the responder and the core stand-in
  int unsigned seed = 1;
  bit          all_valid = 0;
  bit          full_iterations = 0;
  int          error_rate = 0;
  logic [19:0] slot_base [3];
  int          generation [3];

  function automatic longint unsigned mix(longint unsigned x);
    x = x + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  function automatic int floor_shift(int value, int count);
    return value >>> count;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int sat16(int value);
    return clamp(value, -32768, 32767);
  endfunction

  function automatic int signed16(logic [15:0] value);
    return int'($signed(value));
  endfunction

  function automatic int slot_of(logic [31:0] address);
    for (int s = 0; s < 3; s++) begin
      longint low;
      low = longint'({slot_base[s], 12'h000});
      if ((longint'(address) >= low) && (longint'(address) < low + SLOT_SIZE)) return s;
    end
    return -1;
  endfunction

  // dram: a hash of the address and the slot's generation, descriptors in their own format
  function automatic logic [63:0] dram_word(logic [31:0] address);
    int              s;
    int              offset;
    longint unsigned h;
    s = slot_of(address);
    h = mix({address[31:3], 3'b000} ^ (longint'(seed) << 40) ^ (longint'(s < 0 ? 7 : generation[s]) << 33));
    if (s < 0) return h;
    offset = int'(address - {slot_base[s], 12'h000});
    if (offset < DESCRIPTOR_OFFSET) return h;
    if (!all_valid && (h[63:61] == 3'd0)) return 64'd0;
    return {3'b000, 1'b1, h[59:0]};
  endfunction

  function automatic bit beat_error(logic [31:0] address);
    int s;
    if (error_rate == 0) return 0;
    s = slot_of(address);
    return (mix(address ^ 64'h5A5A_0000_0000 ^ (longint'(s < 0 ? 7 : generation[s]) << 36) ^ (longint'(seed) << 44)) % 64'd100000) < error_rate;
  endfunction

  function automatic logic [127:0] dram_beat(logic [31:0] address);
    return {dram_word(address + 32'd8), dram_word(address)};
  endfunction

  function automatic int level_width(int level);
    return 640 >> level;
  endfunction

  function automatic int level_height(int level);
    return 480 >> level;
  endfunction

  function automatic logic [31:0] row_address(int slot, int level, int y);
    return {slot_base[slot], 12'h000} + LEVEL_OFFSET[level] + clamp(y, 0, level_height(level) - 1) * level_width(level);
  endfunction

  function automatic logic [7:0] pixel(int slot, int level, int x, int y);
    logic [31:0] address;
    logic [63:0] word;
    address = row_address(slot, level, y) + clamp(x, 0, level_width(level) - 1);
    word = dram_word(address);
    return word[8 * address[2:0] +: 8];
  endfunction

  function automatic int centre(int level, int index);
    return (8 * index + 4) >> level;
  endfunction

  // a cache word as the specification defines it: eight pixels, or eight copies of an edge pixel
  function automatic logic [63:0] cache_word(int slot, int level, int first_word, int y, int w);
    int index;
    index = first_word + w;
    if (index < 0) return {8{pixel(slot, level, 0, y)}};
    if (8 * index >= level_width(level)) return {8{pixel(slot, level, level_width(level) - 1, y)}};
    // rows start on eight-byte boundaries, so the eight pixels are one dram word
    return dram_word(row_address(slot, level, y) + 32'(8 * index));
  endfunction

  function automatic logic [63:0] template_word(int slot, int level, int column, int row, int r, int w);
    return cache_word(slot, level, floor_shift(centre(level, column) - 4, 3), centre(level, row) - 4 + r, w);
  endfunction

  function automatic logic [63:0] region_word(int slot, int level, int column, int row, int start_dx, int start_dy, int r, int w);
    int first_word;
    int first_row;
    first_word = floor_shift(centre(level, column) - 3 + floor_shift(start_dx, 6) - 8, 3);
    first_row = centre(level, row) - 3 + floor_shift(start_dy, 6) - 8;
    return cache_word(slot, level, first_word, first_row + r, w);
  endfunction

  // prediction of the predictor stand-in
  function automatic void predict(int frame, int column, int row, output int d0x, output int d0y, output bit none);
    longint unsigned h;
    h = mix(longint'(seed) ^ (longint'(frame) << 20) ^ (longint'(row) << 8) ^ longint'(column) ^ 64'h7700_0000_0000);
    none = (h[3:0] == 4'd0);
    if (none) begin
      d0x = 0;
      d0y = 0;
    end else if (h[3:0] == 4'd1) begin
      d0x = signed16(h[23:8]);
      d0y = signed16(h[39:24]);
    end else if (h[3:0] == 4'd2) begin
      d0x = h[8] ? 32767 : -32768;
      d0y = h[9] ? -32768 : 32767;
    end else begin
      d0x = int'(h[23:8] % 16'd4097) - 2048;
      d0y = int'(h[39:24] % 16'd4097) - 2048;
    end
  endfunction

  // result rule of the core stand-in: a move of up to nine pixels, clamped like the real loop
  function automatic void core_result(int column, int row, int level, int start_dx, int start_dy, bit descriptor_valid,
                                      int iter_max, output int dx, output int dy, output int iterations, output bit clamped);
    longint unsigned h;
    int              base_x;
    int              base_y;
    clamped = 0;
    if (!descriptor_valid) begin
      dx = start_dx;
      dy = start_dy;
      iterations = 0;
      return;
    end
    h = mix(longint'(seed) ^ (longint'(column) << 4) ^ (longint'(row) << 12) ^ (longint'(level) << 20)
            ^ (longint'(start_dx & 16'hFFFF) << 24) ^ (longint'(start_dy & 16'hFFFF) << 40));
    iterations = full_iterations ? iter_max : 1 + int'(h[7:0] % 8'(iter_max));
    base_x = floor_shift(start_dx, 6);
    base_y = floor_shift(start_dy, 6);
    dx = sat16(start_dx + int'(h[23:8] % 16'd1153) - 576);
    dy = sat16(start_dy + int'(h[39:24] % 16'd1153) - 576);
    if (floor_shift(dx, 6) < base_x - 8) begin
      dx = (base_x - 8) * 64;
      clamped = 1;
    end else if (floor_shift(dx, 6) > base_x + 8) begin
      dx = (base_x + 8) * 64;
      clamped = 1;
    end
    if (floor_shift(dy, 6) < base_y - 8) begin
      dy = (base_y - 8) * 64;
      clamped = 1;
    end else if (floor_shift(dy, 6) > base_y + 8) begin
      dy = (base_y + 8) * 64;
      clamped = 1;
    end
  endfunction

  // row requests: the beats covering the row's words, each clamped into the level
  function automatic void row_request(int slot, int level, int first_word, int words, int y,
                                      output logic [31:0] address, output int beats);
    int last_word;
    int low;
    int high;
    last_word = level_width(level) / 8 - 1;
    low = clamp(first_word, 0, last_word);
    high = clamp(first_word + words - 1, 0, last_word);
    address = row_address(slot, level, y) + 16 * (low / 2);
    beats = high / 2 - low / 2 + 1;
  endfunction

endpackage
