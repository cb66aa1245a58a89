package ofe_pkg;

  localparam int LANES = 4;

  localparam int FRAME_WIDTH = 640;
  localparam int FRAME_HEIGHT = 480;
  localparam int GRID_COLUMNS = 80;
  localparam int GRID_ROWS = 60;

  // slot layout, byte offsets from a slot's base
  localparam logic [31:0] LEVEL0_OFFSET = 32'h0000_0000;
  localparam logic [31:0] LEVEL1_OFFSET = 32'h0004_B000;
  localparam logic [31:0] LEVEL2_OFFSET = 32'h0005_DC00;
  localparam logic [31:0] DESCRIPTOR_OFFSET = 32'h0006_2700;
  localparam logic [31:0] DESCRIPTOR_LEVEL_PITCH = 32'h0000_9600;

  // status event bits, as STATUS numbers them
  localparam int EVENT_FRAME_DONE = 0;
  localparam int EVENT_WRITE_ERROR = 1;
  localparam int EVENT_READ_ERROR = 2;
  localparam int EVENT_OVERRUN = 3;
  localparam int EVENT_BOX_OVERFLOW = 4;
  localparam int EVENT_SHORT_LINE = 5;
  localparam int EVENT_LONG_LINE = 6;
  localparam int EVENT_SHORT_FRAME = 7;
  localparam int EVENT_LONG_FRAME = 8;
  localparam int EVENT_UNFRAMED = 9;
  localparam int EVENT_BIST_DONE = 10;
  localparam int EVENT_COUNT = 11;

endpackage
