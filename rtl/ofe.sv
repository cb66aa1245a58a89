module ofe
  import ofe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [15:0]  pix_tdata,
  input  logic         pix_tvalid,
  output logic         pix_tready,
  input  logic         pix_tuser,
  input  logic         pix_tlast,

  output logic [31:0]  axi_wr_awaddr,
  output logic [7:0]   axi_wr_awlen,
  output logic [2:0]   axi_wr_awsize,
  output logic [1:0]   axi_wr_awburst,
  output logic         axi_wr_awvalid,
  input  logic         axi_wr_awready,
  output logic [127:0] axi_wr_wdata,
  output logic [15:0]  axi_wr_wstrb,
  output logic         axi_wr_wlast,
  output logic         axi_wr_wvalid,
  input  logic         axi_wr_wready,
  input  logic [1:0]   axi_wr_bresp,
  input  logic         axi_wr_bvalid,
  output logic         axi_wr_bready,

  output logic [31:0]  axi_rd_araddr,
  output logic [7:0]   axi_rd_arlen,
  output logic [2:0]   axi_rd_arsize,
  output logic [1:0]   axi_rd_arburst,
  output logic         axi_rd_arvalid,
  input  logic         axi_rd_arready,
  input  logic [127:0] axi_rd_rdata,
  input  logic [1:0]   axi_rd_rresp,
  input  logic         axi_rd_rlast,
  input  logic         axi_rd_rvalid,
  output logic         axi_rd_rready,

  output logic [63:0]  res_tdata,
  output logic         res_tvalid,
  input  logic         res_tready,
  output logic         res_tlast,

  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // resets
  logic core_rst_n;
  logic apb_rst_n;

  ofe_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  ofe_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // committed configuration, clk domain
  logic              cfg_valid;
  logic [3:0]        cfg_pixel_shift;
  logic              cfg_previous_valid;
  logic [25:0]       cfg_eigen_threshold;
  logic [2:0][19:0]  cfg_slot_base;
  logic [2:0]        cfg_iter_max;
  logic [7:0]        cfg_epsilon;
  logic [15:0]       cfg_outlier_threshold;
  logic [31:0]       cfg_w_minimum;
  logic [8:0][31:0]  cfg_homography;

  // status toward the register file
  logic [EVENT_COUNT-1:0] status_event;
  logic [4:0]        loop_cycles_max;
  logic              loop_cycles_clear;
  logic [15:0]       frames_built;
  logic [15:0]       frames_tracked;
  logic              bist_start;
  logic [14:0]       bist_done;
  logic [14:0]       bist_pass;

  // frame control
  logic              frame_start;
  logic [1:0]        frame_slot;
  logic [1:0]        frame_prev_slot;
  logic              frame_track;
  logic [2:0][19:0]  slot_base;
  logic [2:0]        slot_in_use;
  logic [2:0]        slot_complete;
  logic [2:0][8:0]   committed_level0;
  logic [2:0][7:0]   committed_level1;
  logic [2:0][6:0]   committed_level2;
  logic [2:0]        pyramid_slot_error;
  logic [2:0][2:0][5:0] descriptor_committed;
  logic [2:0]        descriptor_slot_error;
  logic [2:0][1:0]   descriptor_read_frame;
  logic [2:0][5:0]   descriptor_read_row;

  // gradient columns, one set per level
  logic [2:0]        column_valid;
  logic [2:0][9:0]   column_x;
  logic [2:0][8:0]   column_y;
  logic [2:0][7:0]   column_top;
  logic [2:0][7:0]   column_middle;
  logic [2:0][7:0]   column_bottom;

  // write clients: 0 pyramid, 1 descriptors
  logic [1:0]        write_request_valid;
  logic [1:0]        write_request_ready;
  logic [1:0][31:0]  write_request_address;
  logic [1:0][5:0]   write_request_beats;
  logic [1:0][7:0]   write_request_tag;
  logic [1:0]        write_data_valid;
  logic [1:0]        write_data_ready;
  logic [1:0][127:0] write_data;
  logic [1:0]        write_done_valid;
  logic [7:0]        write_done_tag;
  logic              write_done_error;

  // read client
  logic              read_request_valid;
  logic              read_request_ready;
  logic [31:0]       read_request_address;
  logic [2:0]        read_request_beats;
  logic [15:0]       read_request_tag;
  logic              read_data_valid;
  logic              read_data_ready;
  logic [127:0]      read_data;
  logic              read_data_last;
  logic              read_data_error;
  logic [15:0]       read_data_tag;

  // prediction
  logic              predict_request_valid;
  logic              predict_request_ready;
  logic [6:0]        predict_request_column;
  logic [5:0]        predict_request_row;
  logic [8:0][31:0]  predict_homography;
  logic [31:0]       predict_w_minimum;
  logic              predict_response_valid;
  logic              predict_response_ready;
  logic [15:0]       predict_d0x;
  logic [15:0]       predict_d0y;
  logic              predict_none;

  // records
  logic              feature_valid;
  logic              feature_ready;
  logic [63:0]       feature_data;
  logic              record_valid;
  logic              record_ready;
  logic [63:0]       record_data;
  logic              record_last;

  // memory test bus
  logic              bist_line_enable;
  logic              bist_tile_enable;
  logic              bist_write;
  logic              bist_read;
  logic [8:0]        bist_address;
  logic              bist_write_ones;
  logic              bist_check;
  logic              bist_expect_ones;
  logic              bist_clear;
  logic [14:0]       bist_fail;

  logic              event_write_error;
  logic              event_read_error;
  logic              event_overrun;
  logic              event_short_line;
  logic              event_long_line;
  logic              event_short_frame;
  logic              event_long_frame;
  logic              event_unframed;
  logic              event_box_overflow;
  logic              event_frame_done;
  logic              event_bist_done;
  logic              summary_sent;

  assign status_event[EVENT_FRAME_DONE] = event_frame_done;
  assign status_event[EVENT_WRITE_ERROR] = event_write_error;
  assign status_event[EVENT_READ_ERROR] = event_read_error;
  assign status_event[EVENT_OVERRUN] = event_overrun;
  assign status_event[EVENT_BOX_OVERFLOW] = event_box_overflow;
  assign status_event[EVENT_SHORT_LINE] = event_short_line;
  assign status_event[EVENT_LONG_LINE] = event_long_line;
  assign status_event[EVENT_SHORT_FRAME] = event_short_frame;
  assign status_event[EVENT_LONG_FRAME] = event_long_frame;
  assign status_event[EVENT_UNFRAMED] = event_unframed;
  assign status_event[EVENT_BIST_DONE] = event_bist_done;

  ofe_registers u_registers (
    .pclk                  (pclk),
    .apb_rst_n             (apb_rst_n),
    .clk                   (clk),
    .core_rst_n            (core_rst_n),
    .apb_paddr             (apb_paddr),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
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

  ofe_pyramid u_pyramid (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .pix_tdata             (pix_tdata),
    .pix_tvalid            (pix_tvalid),
    .pix_tready            (pix_tready),
    .pix_tuser             (pix_tuser),
    .pix_tlast             (pix_tlast),
    .cfg_valid             (cfg_valid),
    .cfg_pixel_shift       (cfg_pixel_shift),
    .cfg_previous_valid    (cfg_previous_valid),
    .cfg_slot_base         (cfg_slot_base),
    .frame_start           (frame_start),
    .frame_slot            (frame_slot),
    .frame_prev_slot       (frame_prev_slot),
    .frame_track           (frame_track),
    .slot_base             (slot_base),
    .slot_in_use           (slot_in_use),
    .slot_complete         (slot_complete),
    .committed_level0      (committed_level0),
    .committed_level1      (committed_level1),
    .committed_level2      (committed_level2),
    .slot_error            (pyramid_slot_error),
    .descriptor_read_frame (descriptor_read_frame),
    .descriptor_read_row   (descriptor_read_row),
    .column_valid          (column_valid),
    .column_x              (column_x),
    .column_y              (column_y),
    .column_top            (column_top),
    .column_middle         (column_middle),
    .column_bottom         (column_bottom),
    .write_request_valid   (write_request_valid[0]),
    .write_request_ready   (write_request_ready[0]),
    .write_request_address (write_request_address[0]),
    .write_request_beats   (write_request_beats[0]),
    .write_request_tag     (write_request_tag[0]),
    .write_data_valid      (write_data_valid[0]),
    .write_data_ready      (write_data_ready[0]),
    .write_data            (write_data[0]),
    .write_done_valid      (write_done_valid[0]),
    .write_done_tag        (write_done_tag),
    .write_done_error      (write_done_error),
    .event_overrun         (event_overrun),
    .event_short_line      (event_short_line),
    .event_long_line       (event_long_line),
    .event_short_frame     (event_short_frame),
    .event_long_frame      (event_long_frame),
    .event_unframed        (event_unframed),
    .frames_built          (frames_built),
    .bist_enable           (bist_line_enable),
    .bist_write            (bist_write),
    .bist_read             (bist_read),
    .bist_address          (bist_address),
    .bist_write_ones       (bist_write_ones),
    .bist_check            (bist_check),
    .bist_expect_ones      (bist_expect_ones),
    .bist_clear            (bist_clear),
    .bist_fail             (bist_fail[2:0])
  );

  ofe_tensor u_tensor (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .cfg_eigen_threshold   (cfg_eigen_threshold),
    .frame_start           (frame_start),
    .frame_slot            (frame_slot),
    .slot_base             (slot_base),
    .column_valid          (column_valid),
    .column_x              (column_x),
    .column_y              (column_y),
    .column_top            (column_top),
    .column_middle         (column_middle),
    .column_bottom         (column_bottom),
    .write_request_valid   (write_request_valid[1]),
    .write_request_ready   (write_request_ready[1]),
    .write_request_address (write_request_address[1]),
    .write_request_beats   (write_request_beats[1]),
    .write_request_tag     (write_request_tag[1]),
    .write_data_valid      (write_data_valid[1]),
    .write_data_ready      (write_data_ready[1]),
    .write_data            (write_data[1]),
    .write_done_valid      (write_done_valid[1]),
    .write_done_tag        (write_done_tag),
    .write_done_error      (write_done_error),
    .descriptor_committed  (descriptor_committed),
    .slot_error            (descriptor_slot_error),
    .read_frame            (descriptor_read_frame),
    .read_row              (descriptor_read_row),
    .bist_enable           (bist_line_enable),
    .bist_write            (bist_write),
    .bist_read             (bist_read),
    .bist_address          (bist_address),
    .bist_write_ones       (bist_write_ones),
    .bist_check            (bist_check),
    .bist_expect_ones      (bist_expect_ones),
    .bist_clear            (bist_clear),
    .bist_fail             (bist_fail[6:3])
  );

  ofe_axi_write u_axi_write (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .request_valid         (write_request_valid),
    .request_ready         (write_request_ready),
    .request_address       (write_request_address),
    .request_beats         (write_request_beats),
    .request_tag           (write_request_tag),
    .data_valid            (write_data_valid),
    .data_ready            (write_data_ready),
    .data                  (write_data),
    .done_valid            (write_done_valid),
    .done_tag              (write_done_tag),
    .done_error            (write_done_error),
    .event_write_error     (event_write_error),
    .axi_wr_awaddr         (axi_wr_awaddr),
    .axi_wr_awlen          (axi_wr_awlen),
    .axi_wr_awsize         (axi_wr_awsize),
    .axi_wr_awburst        (axi_wr_awburst),
    .axi_wr_awvalid        (axi_wr_awvalid),
    .axi_wr_awready        (axi_wr_awready),
    .axi_wr_wdata          (axi_wr_wdata),
    .axi_wr_wstrb          (axi_wr_wstrb),
    .axi_wr_wlast          (axi_wr_wlast),
    .axi_wr_wvalid         (axi_wr_wvalid),
    .axi_wr_wready         (axi_wr_wready),
    .axi_wr_bresp          (axi_wr_bresp),
    .axi_wr_bvalid         (axi_wr_bvalid),
    .axi_wr_bready         (axi_wr_bready)
  );

  ofe_axi_read u_axi_read (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .request_valid         (read_request_valid),
    .request_ready         (read_request_ready),
    .request_address       (read_request_address),
    .request_beats         (read_request_beats),
    .request_tag           (read_request_tag),
    .data_valid            (read_data_valid),
    .data_ready            (read_data_ready),
    .data                  (read_data),
    .data_last             (read_data_last),
    .data_error            (read_data_error),
    .data_tag              (read_data_tag),
    .event_read_error      (event_read_error),
    .axi_rd_araddr         (axi_rd_araddr),
    .axi_rd_arlen          (axi_rd_arlen),
    .axi_rd_arsize         (axi_rd_arsize),
    .axi_rd_arburst        (axi_rd_arburst),
    .axi_rd_arvalid        (axi_rd_arvalid),
    .axi_rd_arready        (axi_rd_arready),
    .axi_rd_rdata          (axi_rd_rdata),
    .axi_rd_rresp          (axi_rd_rresp),
    .axi_rd_rlast          (axi_rd_rlast),
    .axi_rd_rvalid         (axi_rd_rvalid),
    .axi_rd_rready         (axi_rd_rready)
  );

  ofe_engine u_engine (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .frame_start            (frame_start),
    .frame_slot             (frame_slot),
    .frame_prev_slot        (frame_prev_slot),
    .frame_track            (frame_track),
    .slot_base              (slot_base),
    .slot_in_use            (slot_in_use),
    .slot_complete          (slot_complete),
    .committed_level0       (committed_level0),
    .committed_level1       (committed_level1),
    .committed_level2       (committed_level2),
    .pyramid_slot_error     (pyramid_slot_error),
    .descriptor_committed   (descriptor_committed),
    .descriptor_slot_error  (descriptor_slot_error),
    .cfg_iter_max           (cfg_iter_max),
    .cfg_epsilon            (cfg_epsilon),
    .cfg_outlier_threshold  (cfg_outlier_threshold),
    .cfg_w_minimum          (cfg_w_minimum),
    .cfg_homography         (cfg_homography),
    .predict_request_valid  (predict_request_valid),
    .predict_request_ready  (predict_request_ready),
    .predict_request_column (predict_request_column),
    .predict_request_row    (predict_request_row),
    .predict_homography     (predict_homography),
    .predict_w_minimum      (predict_w_minimum),
    .predict_response_valid (predict_response_valid),
    .predict_response_ready (predict_response_ready),
    .predict_d0x            (predict_d0x),
    .predict_d0y            (predict_d0y),
    .predict_none           (predict_none),
    .read_request_valid     (read_request_valid),
    .read_request_ready     (read_request_ready),
    .read_request_address   (read_request_address),
    .read_request_beats     (read_request_beats),
    .read_request_tag       (read_request_tag),
    .read_data_valid        (read_data_valid),
    .read_data_ready        (read_data_ready),
    .read_data              (read_data),
    .read_data_last         (read_data_last),
    .read_data_error        (read_data_error),
    .read_data_tag          (read_data_tag),
    .feature_valid          (feature_valid),
    .feature_ready          (feature_ready),
    .feature_data           (feature_data),
    .loop_cycles_max        (loop_cycles_max),
    .loop_cycles_clear      (loop_cycles_clear),
    .bist_enable            (bist_tile_enable),
    .bist_write             (bist_write),
    .bist_read              (bist_read),
    .bist_address           (bist_address[7:0]),
    .bist_write_ones        (bist_write_ones),
    .bist_check             (bist_check),
    .bist_expect_ones       (bist_expect_ones),
    .bist_clear             (bist_clear),
    .bist_fail              (bist_fail[14:7])
  );

  ofe_predictor u_predictor (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .request_valid    (predict_request_valid),
    .request_ready    (predict_request_ready),
    .request_column   (predict_request_column),
    .request_row      (predict_request_row),
    .homography       (predict_homography),
    .w_minimum        (predict_w_minimum),
    .response_valid   (predict_response_valid),
    .response_ready   (predict_response_ready),
    .d0x              (predict_d0x),
    .d0y              (predict_d0y),
    .none             (predict_none)
  );

  ofe_cluster u_cluster (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .feature_valid    (feature_valid),
    .feature_ready    (feature_ready),
    .feature_data     (feature_data),
    .record_valid     (record_valid),
    .record_ready     (record_ready),
    .record_data      (record_data),
    .record_last      (record_last),
    .event_box_overflow (event_box_overflow),
    .event_frame_done (),
    .frames_tracked   ()
  );

  // a frame is done once its summary has left the result port, because the port's slice can still hold it
  // after the clustering unit has handed it on
  assign summary_sent = res_tvalid && res_tready && res_tlast;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_frame_done <= 1'b0;
      frames_tracked <= '0;
    end else begin
      event_frame_done <= summary_sent;
      if (summary_sent) begin
        frames_tracked <= frames_tracked + 16'd1;
      end
    end
  end

  ofe_results u_results (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .record_valid     (record_valid),
    .record_ready     (record_ready),
    .record_data      (record_data),
    .record_last      (record_last),
    .res_tdata        (res_tdata),
    .res_tvalid       (res_tvalid),
    .res_tready       (res_tready),
    .res_tlast        (res_tlast)
  );

  ofe_bist u_bist (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .start            (bist_start),
    .line_enable      (bist_line_enable),
    .tile_enable      (bist_tile_enable),
    .write            (bist_write),
    .read             (bist_read),
    .address          (bist_address),
    .write_ones       (bist_write_ones),
    .check            (bist_check),
    .expect_ones      (bist_expect_ones),
    .clear            (bist_clear),
    .fail             (bist_fail),
    .done             (bist_done),
    .pass             (bist_pass),
    .event_done       (event_bist_done)
  );

  // scan outputs, rewired to the chain ends when scan is inserted
  ofe_scan_out u_scan_out (
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

endmodule
