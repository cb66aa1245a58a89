module ofe_pyramid (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [15:0]          pix_tdata,
  input  logic                 pix_tvalid,
  output logic                 pix_tready,
  input  logic                 pix_tuser,
  input  logic                 pix_tlast,

  input  logic                 cfg_valid,
  input  logic [3:0]           cfg_pixel_shift,
  input  logic                 cfg_previous_valid,
  input  logic [2:0][19:0]     cfg_slot_base,

  output logic                 frame_start,
  output logic [1:0]           frame_slot,
  output logic [1:0]           frame_prev_slot,
  output logic                 frame_track,
  output logic [2:0][19:0]     slot_base,
  input  logic [2:0]           slot_in_use,
  output logic [2:0]           slot_complete,
  output logic [2:0][8:0]      committed_level0,
  output logic [2:0][7:0]      committed_level1,
  output logic [2:0][6:0]      committed_level2,
  output logic [2:0]           slot_error,
  input  logic [2:0][1:0]      descriptor_read_frame,
  input  logic [2:0][5:0]      descriptor_read_row,

  output logic [2:0]           column_valid,
  output logic [2:0][9:0]      column_x,
  output logic [2:0][8:0]      column_y,
  output logic [2:0][7:0]      column_top,
  output logic [2:0][7:0]      column_middle,
  output logic [2:0][7:0]      column_bottom,

  output logic                 write_request_valid,
  input  logic                 write_request_ready,
  output logic [31:0]          write_request_address,
  output logic [5:0]           write_request_beats,
  output logic [7:0]           write_request_tag,
  output logic                 write_data_valid,
  input  logic                 write_data_ready,
  output logic [127:0]         write_data,
  input  logic                 write_done_valid,
  input  logic [7:0]           write_done_tag,
  input  logic                 write_done_error,

  output logic                 event_overrun,
  output logic                 event_short_line,
  output logic                 event_long_line,
  output logic                 event_short_frame,
  output logic                 event_long_frame,
  output logic                 event_unframed,
  output logic [15:0]          frames_built,

  input  logic                 bist_enable,
  input  logic                 bist_write,
  input  logic                 bist_read,
  input  logic [8:0]           bist_address,
  input  logic                 bist_write_ones,
  input  logic                 bist_check,
  input  logic                 bist_expect_ones,
  input  logic                 bist_clear,
  output logic [2:0]           bist_fail
);

  logic             head_valid;
  logic [15:0]      head_data;
  logic             head_user;
  logic             head_last;
  logic             head_pop;

  logic             pixel_valid;
  logic [7:0]       pixel_value;
  logic [9:0]       pixel_x;
  logic [1:0]       pixel_slot;
  logic             pixel_repeat;
  logic             level1_flush;
  logic             level2_flush;
  logic             previous_complete;

  logic             level1_valid;
  logic [7:0]       level1_value;
  logic             row_done0;
  logic             row_done1;
  logic             row_done2;
  logic             level0_busy;
  logic             level1_busy;

  logic [8:0]       rows_read0;
  logic [7:0]       rows_read1;
  logic [6:0]       rows_read2;
  logic             writer_idle;
  logic             line0_request;
  logic [8:0]       line0_address;
  logic             line0_grant;
  logic             line1_request;
  logic [8:0]       line1_address;
  logic             line1_grant;

  logic [1:0]       line0_write_enable;
  logic [8:0]       line0_write_address;
  logic [31:0]      line0_write_data;
  logic [1:0]       line0_read_enable;
  logic [1:0][8:0]  line0_read_address;
  logic [1:0][31:0] line0_read_data;
  logic             line1_write_enable;
  logic [8:0]       line1_write_address;
  logic [31:0]      line1_write_data;
  logic             line1_read_enable;
  logic [8:0]       line1_read_address;
  logic [31:0]      line1_read_data;

  ofe_pyramid_input u_input (
    .clk        (clk),
    .rst_n      (rst_n),
    .pix_tdata  (pix_tdata),
    .pix_tvalid (pix_tvalid),
    .pix_tready (pix_tready),
    .pix_tuser  (pix_tuser),
    .pix_tlast  (pix_tlast),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_user  (head_user),
    .head_last  (head_last),
    .head_pop   (head_pop)
  );

  ofe_pyramid_framer u_framer (
    .clk                (clk),
    .rst_n              (rst_n),
    .head_valid         (head_valid),
    .head_data          (head_data),
    .head_user          (head_user),
    .head_last          (head_last),
    .head_pop           (head_pop),
    .cfg_valid          (cfg_valid),
    .cfg_pixel_shift    (cfg_pixel_shift),
    .cfg_previous_valid (cfg_previous_valid),
    .cfg_slot_base      (cfg_slot_base),
    .slot_in_use        (slot_in_use),
    .rows_read0         (rows_read0),
    .rows_read1         (rows_read1),
    .rows_read2         (rows_read2),
    .descriptor_frame   (descriptor_read_frame),
    .descriptor_row     (descriptor_read_row),
    .writer_idle        (writer_idle),
    .level0_busy        (level0_busy),
    .level1_busy        (level1_busy),
    .pixel_valid        (pixel_valid),
    .pixel_value        (pixel_value),
    .pixel_x            (pixel_x),
    .pixel_slot         (pixel_slot),
    .pixel_repeat       (pixel_repeat),
    .level1_flush       (level1_flush),
    .level2_flush       (level2_flush),
    .frame_start        (frame_start),
    .frame_slot         (frame_slot),
    .frame_prev_slot    (frame_prev_slot),
    .frame_track        (frame_track),
    .slot_base          (slot_base),
    .previous_complete  (previous_complete),
    .event_overrun      (event_overrun),
    .event_short_line   (event_short_line),
    .event_long_line    (event_long_line),
    .event_short_frame  (event_short_frame),
    .event_long_frame   (event_long_frame),
    .event_unframed     (event_unframed),
    .frames_built       (frames_built)
  );

  ofe_pyramid_level0 u_level0 (
    .clk                (clk),
    .rst_n              (rst_n),
    .frame_start        (frame_start),
    .pixel_valid        (pixel_valid),
    .pixel_value        (pixel_value),
    .pixel_x            (pixel_x),
    .pixel_slot         (pixel_slot),
    .pixel_repeat       (pixel_repeat),
    .line_write_enable  (line0_write_enable),
    .line_write_address (line0_write_address),
    .line_write_data    (line0_write_data),
    .line_read_enable   (line0_read_enable),
    .line_read_address  (line0_read_address),
    .line_read_data     (line0_read_data),
    .writer_request     (line0_request),
    .writer_address     (line0_address),
    .writer_grant       (line0_grant),
    .column_valid       (column_valid[0]),
    .column_x           (column_x[0]),
    .column_y           (column_y[0]),
    .column_top         (column_top[0]),
    .column_middle      (column_middle[0]),
    .column_bottom      (column_bottom[0]),
    .level1_valid       (level1_valid),
    .level1_value       (level1_value),
    .row_done           (row_done0),
    .busy               (level0_busy)
  );

  ofe_pyramid_level1 u_level1 (
    .clk                (clk),
    .rst_n              (rst_n),
    .frame_start        (frame_start),
    .pixel_valid        (level1_valid),
    .pixel_value        (level1_value),
    .flush1             (level1_flush),
    .flush2             (level2_flush),
    .line_write_enable  (line1_write_enable),
    .line_write_address (line1_write_address),
    .line_write_data    (line1_write_data),
    .line_read_enable   (line1_read_enable),
    .line_read_address  (line1_read_address),
    .line_read_data     (line1_read_data),
    .writer_request     (line1_request),
    .writer_address     (line1_address),
    .writer_grant       (line1_grant),
    .column1_valid      (column_valid[1]),
    .column1_x          (column_x[1]),
    .column1_y          (column_y[1]),
    .column1_top        (column_top[1]),
    .column1_middle     (column_middle[1]),
    .column1_bottom     (column_bottom[1]),
    .column2_valid      (column_valid[2]),
    .column2_x          (column_x[2]),
    .column2_y          (column_y[2]),
    .column2_top        (column_top[2]),
    .column2_middle     (column_middle[2]),
    .column2_bottom     (column_bottom[2]),
    .row_done1          (row_done1),
    .row_done2          (row_done2),
    .busy               (level1_busy)
  );

  ofe_pyramid_writer u_writer (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .frame_start           (frame_start),
    .frame_slot            (frame_slot),
    .slot_base             (slot_base),
    .previous_complete     (previous_complete),
    .row_done0             (row_done0),
    .row_done1             (row_done1),
    .row_done2             (row_done2),
    .line0_request         (line0_request),
    .line0_address         (line0_address),
    .line0_grant           (line0_grant),
    .line0_read_data       (line0_read_data),
    .line1_request         (line1_request),
    .line1_address         (line1_address),
    .line1_grant           (line1_grant),
    .line1_read_data       (line1_read_data),
    .write_request_valid   (write_request_valid),
    .write_request_ready   (write_request_ready),
    .write_request_address (write_request_address),
    .write_request_beats   (write_request_beats),
    .write_request_tag     (write_request_tag),
    .write_data_valid      (write_data_valid),
    .write_data_ready      (write_data_ready),
    .write_data            (write_data),
    .write_done_valid      (write_done_valid),
    .write_done_tag        (write_done_tag),
    .write_done_error      (write_done_error),
    .rows_read0            (rows_read0),
    .rows_read1            (rows_read1),
    .rows_read2            (rows_read2),
    .idle                  (writer_idle),
    .committed_level0      (committed_level0),
    .committed_level1      (committed_level1),
    .committed_level2      (committed_level2),
    .slot_complete         (slot_complete),
    .slot_error            (slot_error)
  );

  // level-0 row history
  ofe_sram_line u_line0_low (
    .clk              (clk),
    .rst_n            (rst_n),
    .write_enable     (line0_write_enable[0]),
    .write_address    (line0_write_address),
    .write_data       (line0_write_data),
    .read_enable      (line0_read_enable[0]),
    .read_address     (line0_read_address[0]),
    .read_data        (line0_read_data[0]),
    .bist_enable      (bist_enable),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_address     (bist_address),
    .bist_write_ones  (bist_write_ones),
    .bist_check       (bist_check),
    .bist_expect_ones (bist_expect_ones),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[0])
  );

  ofe_sram_line u_line0_high (
    .clk              (clk),
    .rst_n            (rst_n),
    .write_enable     (line0_write_enable[1]),
    .write_address    (line0_write_address),
    .write_data       (line0_write_data),
    .read_enable      (line0_read_enable[1]),
    .read_address     (line0_read_address[1]),
    .read_data        (line0_read_data[1]),
    .bist_enable      (bist_enable),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_address     (bist_address),
    .bist_write_ones  (bist_write_ones),
    .bist_check       (bist_check),
    .bist_expect_ones (bist_expect_ones),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[1])
  );

  // level-1 rows at words 0 to 319, level-2 rows at 320 to 399
  ofe_sram_line u_line1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .write_enable     (line1_write_enable),
    .write_address    (line1_write_address),
    .write_data       (line1_write_data),
    .read_enable      (line1_read_enable),
    .read_address     (line1_read_address),
    .read_data        (line1_read_data),
    .bist_enable      (bist_enable),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_address     (bist_address),
    .bist_write_ones  (bist_write_ones),
    .bist_check       (bist_check),
    .bist_expect_ones (bist_expect_ones),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[2])
  );

endmodule
