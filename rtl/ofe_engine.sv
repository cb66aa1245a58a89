module ofe_engine (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 frame_start,
  input  logic [1:0]           frame_slot,
  input  logic [1:0]           frame_prev_slot,
  input  logic                 frame_track,
  input  logic [2:0][19:0]     slot_base,
  output logic [2:0]           slot_in_use,
  input  logic [2:0]           slot_complete,
  input  logic [2:0][8:0]      committed_level0,
  input  logic [2:0][7:0]      committed_level1,
  input  logic [2:0][6:0]      committed_level2,
  input  logic [2:0]           pyramid_slot_error,
  input  logic [2:0][2:0][5:0] descriptor_committed,
  input  logic [2:0]           descriptor_slot_error,

  input  logic [2:0]           cfg_iter_max,
  input  logic [7:0]           cfg_epsilon,
  input  logic [15:0]          cfg_outlier_threshold,
  input  logic [31:0]          cfg_w_minimum,
  input  logic [8:0][31:0]     cfg_homography,

  output logic                 predict_request_valid,
  input  logic                 predict_request_ready,
  output logic [6:0]           predict_request_column,
  output logic [5:0]           predict_request_row,
  output logic [8:0][31:0]     predict_homography,
  output logic [31:0]          predict_w_minimum,
  input  logic                 predict_response_valid,
  output logic                 predict_response_ready,
  input  logic [15:0]          predict_d0x,
  input  logic [15:0]          predict_d0y,
  input  logic                 predict_none,

  output logic                 read_request_valid,
  input  logic                 read_request_ready,
  output logic [31:0]          read_request_address,
  output logic [2:0]           read_request_beats,
  output logic [15:0]          read_request_tag,
  input  logic                 read_data_valid,
  output logic                 read_data_ready,
  input  logic [127:0]         read_data,
  input  logic                 read_data_last,
  input  logic                 read_data_error,
  input  logic [15:0]          read_data_tag,

  output logic                 feature_valid,
  input  logic                 feature_ready,
  output logic [63:0]          feature_data,

  output logic [4:0]           loop_cycles_max,
  input  logic                 loop_cycles_clear,

  input  logic                 bist_enable,
  input  logic                 bist_write,
  input  logic                 bist_read,
  input  logic [7:0]           bist_address,
  input  logic                 bist_write_ones,
  input  logic                 bist_check,
  input  logic                 bist_expect_ones,
  input  logic                 bist_clear,
  output logic [7:0]           bist_fail
);

  // active frame
  logic        frame_valid;
  logic        frame_done;
  logic        tracking;
  logic [5:0]  rows_ready;
  logic [19:0] current_base;
  logic [19:0] previous_base;
  logic        slot_error;
  logic [2:0]  iter_max;
  logic [7:0]  epsilon;
  logic [15:0] outlier_threshold;

  ofe_engine_frames u_frames (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .frame_start           (frame_start),
    .frame_slot            (frame_slot),
    .frame_prev_slot       (frame_prev_slot),
    .frame_track           (frame_track),
    .cfg_iter_max          (cfg_iter_max),
    .cfg_epsilon           (cfg_epsilon),
    .cfg_outlier_threshold (cfg_outlier_threshold),
    .cfg_w_minimum         (cfg_w_minimum),
    .cfg_homography        (cfg_homography),
    .frame_done            (frame_done),
    .slot_base             (slot_base),
    .slot_complete         (slot_complete),
    .committed_level0      (committed_level0),
    .committed_level1      (committed_level1),
    .committed_level2      (committed_level2),
    .descriptor_committed  (descriptor_committed),
    .pyramid_slot_error    (pyramid_slot_error),
    .descriptor_slot_error (descriptor_slot_error),
    .slot_in_use           (slot_in_use),
    .frame_valid           (frame_valid),
    .tracking              (tracking),
    .rows_ready            (rows_ready),
    .current_base          (current_base),
    .previous_base         (previous_base),
    .slot_error            (slot_error),
    .iter_max              (iter_max),
    .epsilon               (epsilon),
    .outlier_threshold     (outlier_threshold),
    .w_minimum             (predict_w_minimum),
    .homography            (predict_homography)
  );

  // predictions, two features ahead
  logic        prediction_valid;
  logic [15:0] prediction_d0x;
  logic [15:0] prediction_d0y;
  logic        prediction_none;
  logic        prediction_pop;

  ofe_engine_predict u_predict (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .frame_valid            (frame_valid),
    .frame_done             (frame_done),
    .predict_request_valid  (predict_request_valid),
    .predict_request_ready  (predict_request_ready),
    .predict_request_column (predict_request_column),
    .predict_request_row    (predict_request_row),
    .predict_response_valid (predict_response_valid),
    .predict_response_ready (predict_response_ready),
    .predict_d0x            (predict_d0x),
    .predict_d0y            (predict_d0y),
    .predict_none           (predict_none),
    .prediction_valid       (prediction_valid),
    .prediction_d0x         (prediction_d0x),
    .prediction_d0y         (prediction_d0y),
    .prediction_none        (prediction_none),
    .prediction_pop         (prediction_pop)
  );

  // prefetcher and cache fill
  logic              feature_start;
  logic [1:0]        feature_index;
  logic              job_done;
  logic              start_write;
  logic [1:0]        start_write_entry;
  logic [15:0]       start_write_dx;
  logic [15:0]       start_write_dy;
  logic              job_issue;
  logic [1:0]        issue_entry;
  logic              job_filled;
  logic [15:0]       filled_start_dx;
  logic [15:0]       filled_start_dy;
  logic [60:0]       filled_descriptor;
  logic              filled_error;
  logic              beat_valid;
  logic              beat_last;
  logic [1:0]        beat_entry;
  logic              beat_error;
  logic              descriptor_valid;
  logic [60:0]       descriptor;
  logic [3:0]        bank_write_enable;
  logic [3:0][7:0]   bank_write_address;
  logic [3:0][63:0]  bank_write_data;

  ofe_engine_fetch u_fetch (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .tracking             (tracking),
    .frame_done           (frame_done),
    .rows_ready           (rows_ready),
    .current_base         (current_base),
    .previous_base        (previous_base),
    .prediction_valid     (prediction_valid),
    .prediction_d0x       (prediction_d0x),
    .prediction_d0y       (prediction_d0y),
    .prediction_pop       (prediction_pop),
    .feature_start        (feature_start),
    .feature_index        (feature_index),
    .job_done             (job_done),
    .start_write          (start_write),
    .start_write_entry    (start_write_entry),
    .start_write_dx       (start_write_dx),
    .start_write_dy       (start_write_dy),
    .job_issue            (job_issue),
    .issue_entry          (issue_entry),
    .job_filled           (job_filled),
    .job_start_dx         (filled_start_dx),
    .job_start_dy         (filled_start_dy),
    .job_descriptor       (filled_descriptor),
    .job_error            (filled_error),
    .read_request_valid   (read_request_valid),
    .read_request_ready   (read_request_ready),
    .read_request_address (read_request_address),
    .read_request_beats   (read_request_beats),
    .read_request_tag     (read_request_tag),
    .beat_valid           (beat_valid),
    .beat_last            (beat_last),
    .beat_entry           (beat_entry),
    .beat_error           (beat_error),
    .descriptor_valid     (descriptor_valid),
    .descriptor           (descriptor)
  );

  // every beat is taken at once, the banks' port A being free for fills
  assign read_data_ready = 1'b1;

  ofe_engine_fill u_fill (
    .clk                (clk),
    .rst_n              (rst_n),
    .read_data_valid    (read_data_valid),
    .read_data          (read_data),
    .read_data_last     (read_data_last),
    .read_data_error    (read_data_error),
    .read_data_tag      (read_data_tag),
    .beat_valid         (beat_valid),
    .beat_last          (beat_last),
    .beat_entry         (beat_entry),
    .beat_error         (beat_error),
    .descriptor_valid   (descriptor_valid),
    .descriptor         (descriptor),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data)
  );

  // jobs, results and records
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

  ofe_engine_sequencer u_sequencer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .iter_max             (iter_max),
    .epsilon              (epsilon),
    .outlier_threshold    (outlier_threshold),
    .slot_error           (slot_error),
    .job_filled           (job_filled),
    .filled_start_dx      (filled_start_dx),
    .filled_start_dy      (filled_start_dy),
    .filled_descriptor    (filled_descriptor),
    .filled_error         (filled_error),
    .job_issue            (job_issue),
    .issue_entry          (issue_entry),
    .feature_start        (feature_start),
    .feature_index        (feature_index),
    .feature_d0x          (prediction_d0x),
    .feature_d0y          (prediction_d0y),
    .feature_none         (prediction_none),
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
    .job_done             (job_done),
    .start_write          (start_write),
    .start_write_entry    (start_write_entry),
    .start_write_dx       (start_write_dx),
    .start_write_dy       (start_write_dy),
    .feature_valid        (feature_valid),
    .feature_ready        (feature_ready),
    .feature_data         (feature_data),
    .frame_done           (frame_done)
  );

  // datapath
  logic [3:0]        bank_read_enable;
  logic [3:0][7:0]   bank_read_address;
  logic [3:0][63:0]  bank_read_data;

  ofe_engine_core u_core (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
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

  // tile cache, bank k being {high, low} with pixels 0 to 3 in the low macro

  ofe_sram_tile u_bank0_low (
    .clk              (clk),
    .rst_n            (rst_n),
    .write_enable     (bank_write_enable[0]),
    .write_address    (bank_write_address[0]),
    .write_data       (bank_write_data[0][31:0]),
    .read_enable      (bank_read_enable[0]),
    .read_address     (bank_read_address[0]),
    .read_data        (bank_read_data[0][31:0]),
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

  ofe_sram_tile u_bank0_high (
    .clk              (clk),
    .rst_n            (rst_n),
    .write_enable     (bank_write_enable[0]),
    .write_address    (bank_write_address[0]),
    .write_data       (bank_write_data[0][63:32]),
    .read_enable      (bank_read_enable[0]),
    .read_address     (bank_read_address[0]),
    .read_data        (bank_read_data[0][63:32]),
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

  ofe_sram_tile u_bank1_low (
    .clk              (clk),
    .rst_n            (rst_n),
    .write_enable     (bank_write_enable[1]),
    .write_address    (bank_write_address[1]),
    .write_data       (bank_write_data[1][31:0]),
    .read_enable      (bank_read_enable[1]),
    .read_address     (bank_read_address[1]),
    .read_data        (bank_read_data[1][31:0]),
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

  ofe_sram_tile u_bank1_high (
    .clk              (clk),
    .rst_n            (rst_n),
    .write_enable     (bank_write_enable[1]),
    .write_address    (bank_write_address[1]),
    .write_data       (bank_write_data[1][63:32]),
    .read_enable      (bank_read_enable[1]),
    .read_address     (bank_read_address[1]),
    .read_data        (bank_read_data[1][63:32]),
    .bist_enable      (bist_enable),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_address     (bist_address),
    .bist_write_ones  (bist_write_ones),
    .bist_check       (bist_check),
    .bist_expect_ones (bist_expect_ones),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[3])
  );

  ofe_sram_tile u_bank2_low (
    .clk              (clk),
    .rst_n            (rst_n),
    .write_enable     (bank_write_enable[2]),
    .write_address    (bank_write_address[2]),
    .write_data       (bank_write_data[2][31:0]),
    .read_enable      (bank_read_enable[2]),
    .read_address     (bank_read_address[2]),
    .read_data        (bank_read_data[2][31:0]),
    .bist_enable      (bist_enable),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_address     (bist_address),
    .bist_write_ones  (bist_write_ones),
    .bist_check       (bist_check),
    .bist_expect_ones (bist_expect_ones),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[4])
  );

  ofe_sram_tile u_bank2_high (
    .clk              (clk),
    .rst_n            (rst_n),
    .write_enable     (bank_write_enable[2]),
    .write_address    (bank_write_address[2]),
    .write_data       (bank_write_data[2][63:32]),
    .read_enable      (bank_read_enable[2]),
    .read_address     (bank_read_address[2]),
    .read_data        (bank_read_data[2][63:32]),
    .bist_enable      (bist_enable),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_address     (bist_address),
    .bist_write_ones  (bist_write_ones),
    .bist_check       (bist_check),
    .bist_expect_ones (bist_expect_ones),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[5])
  );

  ofe_sram_tile u_bank3_low (
    .clk              (clk),
    .rst_n            (rst_n),
    .write_enable     (bank_write_enable[3]),
    .write_address    (bank_write_address[3]),
    .write_data       (bank_write_data[3][31:0]),
    .read_enable      (bank_read_enable[3]),
    .read_address     (bank_read_address[3]),
    .read_data        (bank_read_data[3][31:0]),
    .bist_enable      (bist_enable),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_address     (bist_address),
    .bist_write_ones  (bist_write_ones),
    .bist_check       (bist_check),
    .bist_expect_ones (bist_expect_ones),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[6])
  );

  ofe_sram_tile u_bank3_high (
    .clk              (clk),
    .rst_n            (rst_n),
    .write_enable     (bank_write_enable[3]),
    .write_address    (bank_write_address[3]),
    .write_data       (bank_write_data[3][63:32]),
    .read_enable      (bank_read_enable[3]),
    .read_address     (bank_read_address[3]),
    .read_data        (bank_read_data[3][63:32]),
    .bist_enable      (bist_enable),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_address     (bist_address),
    .bist_write_ones  (bist_write_ones),
    .bist_check       (bist_check),
    .bist_expect_ones (bist_expect_ones),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[7])
  );

endmodule
