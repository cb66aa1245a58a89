module ofe_tensor (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [25:0]          cfg_eigen_threshold,
  input  logic                 frame_start,
  input  logic [1:0]           frame_slot,
  input  logic [2:0][19:0]     slot_base,

  input  logic [2:0]           column_valid,
  input  logic [2:0][9:0]      column_x,
  input  logic [2:0][8:0]      column_y,
  input  logic [2:0][7:0]      column_top,
  input  logic [2:0][7:0]      column_middle,
  input  logic [2:0][7:0]      column_bottom,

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

  output logic [2:0][2:0][5:0] descriptor_committed,
  output logic [2:0]           slot_error,
  output logic [2:0][1:0]      read_frame,
  output logic [2:0][5:0]      read_row,

  input  logic                 bist_enable,
  input  logic                 bist_write,
  input  logic                 bist_read,
  input  logic [8:0]           bist_address,
  input  logic                 bist_write_ones,
  input  logic                 bist_check,
  input  logic                 bist_expect_ones,
  input  logic                 bist_clear,
  output logic [3:0]           bist_fail
);

  logic [2:0]        gradient_valid;
  logic [2:0][9:0]   gradient_x;
  logic [2:0][8:0]   gradient_y;
  logic [2:0][8:0]   gradient_ix;
  logic [2:0][8:0]   gradient_iy;

  logic [2:0]        window_valid;
  logic [2:0]        window_ready;
  logic [2:0][8:0]   window_y;
  logic [2:0][6:0]   window_i;
  logic [2:0][18:0]  window_a;
  logic [2:0][19:0]  window_b;
  logic [2:0][18:0]  window_c;
  logic [3:0]        accumulate_ready;

  logic [3:0]        sums_read_valid;
  logic [3:0][8:0]   sums_read_address;
  logic [3:0]        sums_write_valid;
  logic [3:0][8:0]   sums_write_address;
  logic [3:0][31:0]  sums_write_data;
  logic [3:0]        done_valid;
  logic [3:0][8:0]   done_y;
  logic [3:0][6:0]   done_i;

  logic [3:0]        fetch_request;
  logic [8:0]        fetch_address;
  logic [3:0]        fetch_grant;
  logic [3:0]        fetch_data_valid;
  logic [3:0]        store_request;
  logic [8:0]        store_address;
  logic [31:0]       store_data;
  logic [3:0]        store_grant;
  logic [3:0]        writer_request;
  logic [8:0]        writer_address;
  logic [3:0]        writer_grant;
  logic [3:0]        writer_data_valid;

  logic [3:0]        memory_read_enable;
  logic [3:0][8:0]   memory_read_address;
  logic [3:0][31:0]  memory_read_data;
  logic [3:0]        memory_write_enable;
  logic [3:0][8:0]   memory_write_address;
  logic [3:0][31:0]  memory_write_data;

  logic [2:0][1:0]   written_frame;
  logic [2:0][5:0]   written_row;
  logic [1:0][1:0]   context_slot;
  logic [1:0]        quarter_read_frame;
  logic [5:0]        quarter_read_row;

  // gradients and window sums per level
  for (genvar level = 0; level < 3; level++) begin : level_path
    ofe_tensor_gradient #(
      .WIDTH (640 >> level)
    ) u_gradient (
      .clk            (clk),
      .rst_n          (rst_n),
      .column_valid   (column_valid[level]),
      .column_x       (column_x[level]),
      .column_y       (column_y[level]),
      .column_top     (column_top[level]),
      .column_middle  (column_middle[level]),
      .column_bottom  (column_bottom[level]),
      .gradient_valid (gradient_valid[level]),
      .gradient_x     (gradient_x[level]),
      .gradient_y     (gradient_y[level]),
      .gradient_ix    (gradient_ix[level]),
      .gradient_iy    (gradient_iy[level])
    );

    ofe_tensor_window #(
      .LEVEL (level)
    ) u_window (
      .clk            (clk),
      .rst_n          (rst_n),
      .gradient_valid (gradient_valid[level]),
      .gradient_x     (gradient_x[level]),
      .gradient_y     (gradient_y[level]),
      .gradient_ix    (gradient_ix[level]),
      .gradient_iy    (gradient_iy[level]),
      .window_valid   (window_valid[level]),
      .window_ready   (window_ready[level]),
      .window_y       (window_y[level]),
      .window_i       (window_i[level]),
      .window_a       (window_a[level]),
      .window_b       (window_b[level]),
      .window_c       (window_c[level])
    );
  end

  // level 2 splits its four window rows over two memories, which take each window together
  assign window_ready[0] = accumulate_ready[0];
  assign window_ready[1] = accumulate_ready[1];
  assign window_ready[2] = accumulate_ready[2] && accumulate_ready[3];

  for (genvar memory = 0; memory < 4; memory++) begin : memory_path
    localparam int LEVEL = (memory < 2) ? memory : 2;
    localparam int PART = (memory == 3) ? 1 : 0;

    ofe_tensor_sums #(
      .LEVEL (LEVEL),
      .PART  (PART)
    ) u_accumulate (
      .clk           (clk),
      .rst_n         (rst_n),
      .window_valid  (window_valid[LEVEL] && ((LEVEL != 2) || accumulate_ready[2 + (1 - PART)])),
      .window_ready  (accumulate_ready[memory]),
      .window_y      (window_y[LEVEL]),
      .window_i      (window_i[LEVEL]),
      .window_a      (window_a[LEVEL]),
      .window_b      (window_b[LEVEL]),
      .window_c      (window_c[LEVEL]),
      .read_valid    (sums_read_valid[memory]),
      .read_address  (sums_read_address[memory]),
      .read_data     (memory_read_data[memory]),
      .write_valid   (sums_write_valid[memory]),
      .write_address (sums_write_address[memory]),
      .write_data    (sums_write_data[memory]),
      .done_valid    (done_valid[memory]),
      .done_y        (done_y[memory]),
      .done_i        (done_i[memory])
    );

    ofe_tensor_bank u_bank (
      .clk                (clk),
      .rst_n              (rst_n),
      .sums_read_valid    (sums_read_valid[memory]),
      .sums_read_address  (sums_read_address[memory]),
      .sums_write_valid   (sums_write_valid[memory]),
      .sums_write_address (sums_write_address[memory]),
      .sums_write_data    (sums_write_data[memory]),
      .fetch_request      (fetch_request[memory]),
      .fetch_address      (fetch_address),
      .fetch_grant        (fetch_grant[memory]),
      .fetch_data_valid   (fetch_data_valid[memory]),
      .writer_request     (writer_request[memory]),
      .writer_address     (writer_address),
      .writer_grant       (writer_grant[memory]),
      .writer_data_valid  (writer_data_valid[memory]),
      .descriptor_request (store_request[memory]),
      .descriptor_address (store_address),
      .descriptor_data    (store_data),
      .descriptor_grant   (store_grant[memory]),
      .read_enable        (memory_read_enable[memory]),
      .read_address       (memory_read_address[memory]),
      .write_enable       (memory_write_enable[memory]),
      .write_address      (memory_write_address[memory]),
      .write_data         (memory_write_data[memory])
    );
  end

  // window-sum memories
  ofe_sram_line u_sums0 (
    .clk              (clk),
    .rst_n            (rst_n),
    .write_enable     (memory_write_enable[0]),
    .write_address    (memory_write_address[0]),
    .write_data       (memory_write_data[0]),
    .read_enable      (memory_read_enable[0]),
    .read_address     (memory_read_address[0]),
    .read_data        (memory_read_data[0]),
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

  ofe_sram_line u_sums1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .write_enable     (memory_write_enable[1]),
    .write_address    (memory_write_address[1]),
    .write_data       (memory_write_data[1]),
    .read_enable      (memory_read_enable[1]),
    .read_address     (memory_read_address[1]),
    .read_data        (memory_read_data[1]),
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

  ofe_sram_line u_sums2 (
    .clk              (clk),
    .rst_n            (rst_n),
    .write_enable     (memory_write_enable[2]),
    .write_address    (memory_write_address[2]),
    .write_data       (memory_write_data[2]),
    .read_enable      (memory_read_enable[2]),
    .read_address     (memory_read_address[2]),
    .read_data        (memory_read_data[2]),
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

  ofe_sram_line u_sums3 (
    .clk              (clk),
    .rst_n            (rst_n),
    .write_enable     (memory_write_enable[3]),
    .write_address    (memory_write_address[3]),
    .write_data       (memory_write_data[3]),
    .read_enable      (memory_read_enable[3]),
    .read_address     (memory_read_address[3]),
    .read_data        (memory_read_data[3]),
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

  ofe_tensor_descriptor u_descriptor (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .frame_start         (frame_start),
    .frame_slot          (frame_slot),
    .cfg_eigen_threshold (cfg_eigen_threshold),
    .done_valid          (done_valid[2:0]),
    .done_y              (done_y[2:0]),
    .done_i              (done_i[2:0]),
    .fetch_request       (fetch_request),
    .fetch_address       (fetch_address),
    .fetch_grant         (fetch_grant),
    .fetch_data_valid    (fetch_data_valid),
    .read_data           (memory_read_data),
    .store_request       (store_request),
    .store_address       (store_address),
    .store_data          (store_data),
    .store_grant         (store_grant),
    .quarter_read_frame  (quarter_read_frame),
    .quarter_read_row    (quarter_read_row),
    .written_frame       (written_frame),
    .written_row         (written_row),
    .context_slot        (context_slot)
  );

  ofe_tensor_writer u_writer (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .frame_start           (frame_start),
    .frame_slot            (frame_slot),
    .slot_base             (slot_base),
    .written_frame         (written_frame),
    .written_row           (written_row),
    .context_slot          (context_slot),
    .read_request          (writer_request),
    .read_address          (writer_address),
    .read_grant            (writer_grant),
    .read_data_valid       (writer_data_valid),
    .read_data             (memory_read_data),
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
    .read_frame            (read_frame),
    .read_row              (read_row),
    .quarter_read_frame    (quarter_read_frame),
    .quarter_read_row      (quarter_read_row),
    .descriptor_committed  (descriptor_committed),
    .slot_error            (slot_error)
  );

endmodule
