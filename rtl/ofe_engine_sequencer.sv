module ofe_engine_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [2:0]  iter_max,
  input  logic [7:0]  epsilon,
  input  logic [15:0] outlier_threshold,
  input  logic        slot_error,

  input  logic        job_filled,
  input  logic [15:0] filled_start_dx,
  input  logic [15:0] filled_start_dy,
  input  logic [60:0] filled_descriptor,
  input  logic        filled_error,
  output logic        job_issue,
  output logic [1:0]  issue_entry,

  input  logic        feature_start,
  input  logic [1:0]  feature_index,
  input  logic [15:0] feature_d0x,
  input  logic [15:0] feature_d0y,
  input  logic        feature_none,

  output logic        job_valid,
  input  logic        job_ready,
  output logic        job_context,
  output logic [1:0]  job_level,
  output logic [6:0]  job_column,
  output logic [5:0]  job_row,
  output logic [15:0] job_start_dx,
  output logic [15:0] job_start_dy,
  output logic [17:0] job_m_xx,
  output logic [17:0] job_m_xy,
  output logic [17:0] job_m_yy,
  output logic [5:0]  job_exponent,
  output logic        job_descriptor_valid,
  output logic [2:0]  job_iter_max,
  output logic [7:0]  job_epsilon,

  input  logic        done_valid,
  input  logic        done_context,
  input  logic [1:0]  done_level,
  input  logic [15:0] done_dx,
  input  logic [15:0] done_dy,
  input  logic [2:0]  done_iterations,
  input  logic        done_clamp,

  output logic        job_done,
  output logic        start_write,
  output logic [1:0]  start_write_entry,
  output logic [15:0] start_write_dx,
  output logic [15:0] start_write_dy,

  output logic        feature_valid,
  input  logic        feature_ready,
  output logic [63:0] feature_data,
  output logic        frame_done
);

  // issue
  logic       issue_context;
  logic [1:0] issue_level;
  logic [5:0] issue_pair;
  logic [5:0] issue_row;
  logic [1:0] records_owed;
  logic       record_accepted;

  ofe_engine_position u_issue_position (
    .clk         (clk),
    .rst_n       (rst_n),
    .advance     (job_issue),
    .job_context (issue_context),
    .job_level   (issue_level),
    .pair        (issue_pair),
    .row         (issue_row),
    .index       (issue_entry),
    .last        ()
  );

  // the core takes the job fields on acceptance, so they come straight from the filled
  // entry, and a level-0 job is offered only while its record has room among the two held
  assign job_valid = job_filled && ((issue_level != 2'd0) || (records_owed != 2'd2));
  assign job_issue = job_valid && job_ready;
  assign record_accepted = feature_valid && feature_ready;

  assign job_context = issue_context;
  assign job_level = issue_level;
  assign job_column = {issue_pair, issue_context};
  assign job_row = issue_row;
  assign job_start_dx = filled_start_dx;
  assign job_start_dy = filled_start_dy;
  assign job_m_xx = filled_descriptor[17:0];
  assign job_m_xy = filled_descriptor[35:18];
  assign job_m_yy = filled_descriptor[53:36];
  assign job_exponent = filled_descriptor[59:54];
  assign job_descriptor_valid = filled_descriptor[60];
  assign job_iter_max = iter_max;
  assign job_epsilon = epsilon;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      records_owed <= 2'd0;
    end else begin
      records_owed <= records_owed + {1'b0, job_issue && (issue_level == 2'd0)} - {1'b0, record_accepted};
    end
  end

  // results of the core, qualified by finished
  logic        finished;
  logic        finished_context;
  logic [1:0]  finished_level;
  logic [15:0] finished_dx;
  logic [15:0] finished_dy;
  logic [2:0]  finished_iterations;
  logic        finished_clamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finished <= 1'b0;
      finished_context <= 1'b0;
      finished_level <= 2'd0;
      finished_dx <= 16'd0;
      finished_dy <= 16'd0;
      finished_iterations <= 3'd0;
      finished_clamp <= 1'b0;
    end else begin
      finished <= done_valid;
      finished_context <= done_context;
      finished_level <= done_level;
      finished_dx <= done_dx;
      finished_dy <= done_dy;
      finished_iterations <= done_iterations;
      finished_clamp <= done_clamp;
    end
  end

  logic [5:0] done_pair;
  logic [5:0] done_row;
  logic [1:0] done_entry;
  logic [1:0] done_feature;

  ofe_engine_position u_done_position (
    .clk         (clk),
    .rst_n       (rst_n),
    .advance     (finished),
    .job_context (),
    .job_level   (),
    .pair        (done_pair),
    .row         (done_row),
    .index       (done_entry),
    .last        ()
  );

  // the next level of the same feature is two jobs later
  function automatic logic [15:0] doubled(input logic [15:0] value);
    if (value[15] != value[14]) begin
      return value[15] ? 16'h8000 : 16'h7FFF;
    end
    return {value[14:0], 1'b0};
  endfunction

  assign job_done = finished;
  assign start_write = finished && (finished_level != 2'd0);
  assign start_write_entry = done_entry + 2'd2;
  assign start_write_dx = doubled(finished_dx);
  assign start_write_dy = doubled(finished_dy);

  // per-feature state, indexed by feature number modulo four
  logic [15:0] state_d0x [4];
  logic [15:0] state_d0y [4];
  logic [3:0]  state_none;
  logic [3:0]  state_error;
  logic [3:0]  state_descriptors_valid;
  logic [3:0]  state_clamp;
  logic [2:0]  state_iterations2 [4];
  logic [2:0]  state_iterations1 [4];
  logic [1:0]  issue_feature;

  assign issue_feature = {issue_pair[0], issue_context};
  assign done_feature = {done_pair[0], finished_context};

  for (genvar n = 0; n < 4; n++) begin : gen_feature
    logic        prediction_clk;
    logic [15:0] d0x;
    logic [15:0] d0y;
    logic        none;

    ofe_clock_gate u_prediction_gate (
      .clk         (clk),
      .enable      (feature_start && (feature_index == n)),
      .test_enable (scan_en),
      .gated_clk   (prediction_clk)
    );

    always_ff @(posedge prediction_clk or negedge rst_n) begin
      if (!rst_n) begin
        d0x <= '0;
        d0y <= '0;
        none <= 1'b0;
      end else begin
        d0x <= feature_d0x;
        d0y <= feature_d0y;
        none <= feature_none;
      end
    end

    assign state_d0x[n] = d0x;
    assign state_d0y[n] = d0y;
    assign state_none[n] = none;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state_error[n] <= 1'b0;
        state_descriptors_valid[n] <= 1'b0;
        state_clamp[n] <= 1'b0;
        state_iterations2[n] <= '0;
        state_iterations1[n] <= '0;
      end else if (feature_start && (feature_index == n)) begin
        state_error[n] <= 1'b0;
        state_descriptors_valid[n] <= 1'b1;
        state_clamp[n] <= 1'b0;
      end else begin
        if (job_issue && (issue_feature == n)) begin
          state_error[n] <= state_error[n] || filled_error;
          state_descriptors_valid[n] <= state_descriptors_valid[n] && filled_descriptor[60];
        end
        if (finished && (done_feature == n)) begin
          state_clamp[n] <= state_clamp[n] || finished_clamp;
          if (finished_level == 2'd2) begin
            state_iterations2[n] <= finished_iterations;
          end
          if (finished_level == 2'd1) begin
            state_iterations1[n] <= finished_iterations;
          end
        end
      end
    end
  end

  // record, first the residual components, loading every cycle and qualified by record_stage
  logic               record_stage;
  logic [15:0]        record_dx;
  logic [15:0]        record_dy;
  logic signed [16:0] record_residual_x;
  logic signed [16:0] record_residual_y;
  logic [8:0]         record_iterations;
  logic               record_clamp;
  logic               record_none;
  logic               record_error;
  logic               record_descriptors_valid;
  logic [6:0]         record_column;
  logic [5:0]         record_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_stage <= 1'b0;
      record_dx <= '0;
      record_dy <= '0;
      record_residual_x <= '0;
      record_residual_y <= '0;
      record_iterations <= '0;
      record_clamp <= 1'b0;
      record_none <= 1'b0;
      record_error <= 1'b0;
      record_descriptors_valid <= 1'b0;
      record_column <= '0;
      record_row <= '0;
    end else begin
      record_stage <= finished && (finished_level == 2'd0);
      record_dx <= finished_dx;
      record_dy <= finished_dy;
      record_residual_x <= signed'({finished_dx[15], finished_dx}) - signed'({state_d0x[done_feature][15], state_d0x[done_feature]});
      record_residual_y <= signed'({finished_dy[15], finished_dy}) - signed'({state_d0y[done_feature][15], state_d0y[done_feature]});
      record_iterations <= {finished_iterations, state_iterations1[done_feature], state_iterations2[done_feature]};
      record_clamp <= state_clamp[done_feature] || finished_clamp;
      record_none <= state_none[done_feature];
      record_error <= state_error[done_feature];
      record_descriptors_valid <= state_descriptors_valid[done_feature];
      record_column <= {done_pair, finished_context};
      record_row <= done_row;
    end
  end

  function automatic logic [15:0] negated(input logic [15:0] value);
    return (value == 16'h8000) ? 16'h7FFF : 16'd0 - value;
  endfunction

  logic [15:0] magnitude_x;
  logic [15:0] magnitude_y;
  logic [16:0] residual;
  logic        error;
  logic        valid;
  logic        outlying;
  logic [63:0] record;

  assign magnitude_x = record_residual_x[16] ? 16'(-record_residual_x) : record_residual_x[15:0];
  assign magnitude_y = record_residual_y[16] ? 16'(-record_residual_y) : record_residual_y[15:0];
  assign residual = {1'b0, magnitude_x} + {1'b0, magnitude_y};
  assign error = record_error || slot_error;
  assign valid = record_descriptors_valid && !error;
  assign outlying = valid && !record_none && (record_clamp || (residual > {1'b0, outlier_threshold}));
  assign record = {5'd0, error, record_none, record_clamp, outlying, valid, record_iterations, record_row, record_column, negated(record_dy), negated(record_dx)};

  // two records held at most
  logic [1:0]  held;
  logic        read_pointer;
  logic        write_pointer;
  logic [63:0] held_record [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 2'd0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      held <= held + {1'b0, record_stage} - {1'b0, record_accepted};
      if (record_accepted) begin
        read_pointer <= !read_pointer;
      end
      if (record_stage) begin
        write_pointer <= !write_pointer;
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : gen_held
    logic        held_clk;
    logic [63:0] word;

    ofe_clock_gate u_held_gate (
      .clk         (clk),
      .enable      (record_stage && (write_pointer == k[0])),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= record;
      end
    end

    assign held_record[k] = word;
  end

  assign feature_valid = (held != 2'd0);
  assign feature_data = held_record[read_pointer];
  assign frame_done = record_accepted && (feature_data[38:32] == 7'd79) && (feature_data[44:39] == 6'd59);

endmodule
