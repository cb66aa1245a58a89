module ofe_registers
  import ofe_pkg::*;
(
  input  logic                   pclk,
  input  logic                   apb_rst_n,
  input  logic                   clk,
  input  logic                   core_rst_n,

  input  logic [11:0]            apb_paddr,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  output logic                   irq,

  output logic                   cfg_valid,
  output logic [3:0]             cfg_pixel_shift,
  output logic                   cfg_previous_valid,
  output logic [25:0]            cfg_eigen_threshold,
  output logic [2:0][19:0]       cfg_slot_base,
  output logic [2:0]             cfg_iter_max,
  output logic [7:0]             cfg_epsilon,
  output logic [15:0]            cfg_outlier_threshold,
  output logic [31:0]            cfg_w_minimum,
  output logic [8:0][31:0]       cfg_homography,

  input  logic [EVENT_COUNT-1:0] status_event,
  input  logic [4:0]             loop_cycles_max,
  output logic                   loop_cycles_clear,
  input  logic [15:0]            frames_built,
  input  logic [15:0]            frames_tracked,
  output logic                   bist_start,
  input  logic [14:0]            bist_done,
  input  logic [14:0]            bist_pass
);

  localparam logic [31:0] BLOCK_ID = 32'h4F46_4531;

  localparam logic [4:0] INDEX_ID = 5'd0;
  localparam logic [4:0] INDEX_COMMIT = 5'd1;
  localparam logic [4:0] INDEX_STATUS = 5'd2;
  localparam logic [4:0] INDEX_IRQ_ENABLE = 5'd3;
  localparam logic [4:0] INDEX_STREAM_CONFIG = 5'd4;
  localparam logic [4:0] INDEX_EIGEN_THRESHOLD = 5'd5;
  localparam logic [4:0] INDEX_SLOT_BASE0 = 5'd6;
  localparam logic [4:0] INDEX_SLOT_BASE1 = 5'd7;
  localparam logic [4:0] INDEX_SLOT_BASE2 = 5'd8;
  localparam logic [4:0] INDEX_TRACK_CONFIG = 5'd9;
  localparam logic [4:0] INDEX_OUTLIER_THRESHOLD = 5'd10;
  localparam logic [4:0] INDEX_W_MINIMUM = 5'd11;
  localparam logic [4:0] INDEX_H0 = 5'd12;
  localparam logic [4:0] INDEX_H8 = 5'd20;
  localparam logic [4:0] INDEX_LOOP_CYCLES_MAX = 5'd24;
  localparam logic [4:0] INDEX_FRAME_COUNT = 5'd25;
  localparam logic [4:0] INDEX_BIST_CONTROL = 5'd28;
  localparam logic [4:0] INDEX_BIST_STATUS = 5'd29;

  localparam logic [25:0] EIGEN_THRESHOLD_RESET = 26'h000_1000;
  localparam logic [2:0] ITER_MAX_RESET = 3'd5;
  localparam logic [7:0] EPSILON_RESET = 8'h04;
  localparam logic [15:0] OUTLIER_THRESHOLD_RESET = 16'h0080;
  localparam logic [31:0] W_MINIMUM_RESET = 32'h0000_8000;
  localparam logic [287:0] HOMOGRAPHY_RESET = {
    32'h0001_0000, 32'h0, 32'h0,
    32'h0, 32'h0001_0000, 32'h0,
    32'h0, 32'h0, 32'h0001_0000
  };

  // pclk domain
  logic                   core_active;
  logic                   setup_phase;
  logic                   access_phase;
  logic [4:0]             index;
  logic                   mapped;
  logic                   shadowed;
  logic                   access_fail;
  logic [31:0]            read_value;
  logic [4:0]             access_index;
  logic                   access_write;
  logic                   write_strobe;

  logic [3:0]             shadow_pixel_shift;
  logic                   shadow_previous_valid;
  logic [25:0]            shadow_eigen_threshold;
  logic [2:0][19:0]       shadow_slot_base;
  logic [2:0]             shadow_iter_max;
  logic [7:0]             shadow_epsilon;
  logic [15:0]            shadow_outlier_threshold;
  logic [31:0]            shadow_w_minimum;
  logic [8:0][31:0]       shadow_homography;

  logic [3:0]             bank_pixel_shift;
  logic                   bank_previous_valid;
  logic [25:0]            bank_eigen_threshold;
  logic [2:0][19:0]       bank_slot_base;
  logic [2:0]             bank_iter_max;
  logic [7:0]             bank_epsilon;
  logic [15:0]            bank_outlier_threshold;
  logic [31:0]            bank_w_minimum;
  logic [8:0][31:0]       bank_homography;

  logic                   commit_write;
  logic                   commit_pending;
  logic                   commit_copy;
  logic                   bank_send;
  logic                   bank_delivered;
  logic                   bank_request;
  logic                   bank_release;
  logic                   bank_idle;
  logic                   bank_copy;
  logic                   bank_load;
  logic                   bank_start;
  logic                   bank_complete;
  logic                   bank_acknowledge_seen;
  logic                   configured;

  logic [EVENT_COUNT-1:0] status;
  logic [EVENT_COUNT-1:0] irq_enable;
  logic [EVENT_COUNT-1:0] status_clear;
  logic [EVENT_COUNT-1:0] event_toggle_seen;
  logic [EVENT_COUNT-1:0] event_toggle_delayed;
  logic [EVENT_COUNT-1:0] event_toggle_previous;
  logic [EVENT_COUNT-1:0] event_new;

  logic                   status_request_seen;
  logic                   status_acknowledge;
  logic [4:0]             loop_cycles_value;
  logic [15:0]            frames_built_value;
  logic [15:0]            frames_tracked_value;
  logic [14:0]            bist_done_value;
  logic [14:0]            bist_pass_value;

  logic                   loop_clear_toggle;
  logic                   bist_start_inverted;

  // clk domain
  logic                   apb_active;
  logic                   bank_request_seen;
  logic                   bank_acknowledge;
  logic                   bank_capture;
  logic [2:0]             iter_max_normalized;

  logic [1:0]             event_window;
  logic [EVENT_COUNT-1:0] event_gathered;
  logic [EVENT_COUNT-1:0] event_toggle;

  logic                   status_request;
  logic                   status_acknowledge_seen;
  logic [4:0]             loop_cycles_hold;
  logic [15:0]            frames_built_hold;
  logic [15:0]            frames_tracked_hold;
  logic [14:0]            bist_done_hold;
  logic [14:0]            bist_pass_hold;

  logic                   loop_clear_seen;
  logic                   loop_clear_delayed;
  logic                   loop_clear_previous;
  logic                   bist_start_inverted_seen;

  // synchronizers into pclk
  ofe_sync u_core_active_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (core_rst_n),
    .q     (core_active)
  );

  ofe_sync u_bank_acknowledge_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (bank_acknowledge),
    .q     (bank_acknowledge_seen)
  );

  ofe_sync u_configured_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (cfg_valid),
    .q     (configured)
  );

  ofe_sync #(
    .WIDTH (EVENT_COUNT)
  ) u_event_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (event_toggle),
    .q     (event_toggle_seen)
  );

  ofe_sync u_status_request_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (status_request),
    .q     (status_request_seen)
  );

  // apb decode in the setup phase
  assign setup_phase = apb_psel && !apb_penable;
  assign access_phase = apb_psel && apb_penable;
  assign index = apb_paddr[6:2];

  always_comb begin
    read_value = '0;
    mapped = 1'b1;
    shadowed = 1'b0;
    case (index)
      INDEX_ID: begin
        read_value = BLOCK_ID;
      end
      INDEX_COMMIT: begin
        read_value = {30'd0, configured && core_active, commit_pending && core_active};
      end
      INDEX_STATUS: begin
        read_value = {21'd0, status};
      end
      INDEX_IRQ_ENABLE: begin
        read_value = {21'd0, irq_enable};
      end
      INDEX_STREAM_CONFIG: begin
        read_value = {23'd0, shadow_previous_valid, 4'd0, shadow_pixel_shift};
        shadowed = 1'b1;
      end
      INDEX_EIGEN_THRESHOLD: begin
        read_value = {6'd0, shadow_eigen_threshold};
        shadowed = 1'b1;
      end
      INDEX_SLOT_BASE0, INDEX_SLOT_BASE1, INDEX_SLOT_BASE2: begin
        read_value = {shadow_slot_base[2'(index - INDEX_SLOT_BASE0)], 12'd0};
        shadowed = 1'b1;
      end
      INDEX_TRACK_CONFIG: begin
        read_value = {16'd0, shadow_epsilon, 5'd0, shadow_iter_max};
        shadowed = 1'b1;
      end
      INDEX_OUTLIER_THRESHOLD: begin
        read_value = {16'd0, shadow_outlier_threshold};
        shadowed = 1'b1;
      end
      INDEX_W_MINIMUM: begin
        read_value = shadow_w_minimum;
        shadowed = 1'b1;
      end
      INDEX_LOOP_CYCLES_MAX: begin
        read_value = {27'd0, loop_cycles_value};
      end
      INDEX_FRAME_COUNT: begin
        read_value = {frames_tracked_value, frames_built_value};
      end
      INDEX_BIST_CONTROL: begin
        read_value = {31'd0, !bist_start_inverted};
      end
      INDEX_BIST_STATUS: begin
        read_value = {2'd0, bist_pass_value, bist_done_value};
      end
      default: begin
        if ((index >= INDEX_H0) && (index <= INDEX_H8)) begin
          read_value = shadow_homography[4'(index - INDEX_H0)];
          shadowed = 1'b1;
        end else begin
          mapped = 1'b0;
        end
      end
    endcase
    if (apb_paddr[11:7] != 5'd0) begin
      read_value = '0;
      mapped = 1'b0;
      shadowed = 1'b0;
    end
  end

  // a write that could change the bank in flight fails while a commit is pending
  assign access_fail = !mapped || (apb_pwrite && (shadowed || (index == INDEX_COMMIT)) && commit_pending && core_active);

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      access_index <= '0;
      access_write <= 1'b0;
    end else begin
      apb_pready <= 1'b1;
      apb_pslverr <= setup_phase && access_fail;
      if (setup_phase) begin
        apb_prdata <= read_value;
        access_index <= index;
        access_write <= apb_pwrite && !access_fail;
      end
    end
  end

  assign write_strobe = access_phase && access_write;

  // shadow registers
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      shadow_pixel_shift <= '0;
      shadow_previous_valid <= 1'b0;
      shadow_eigen_threshold <= EIGEN_THRESHOLD_RESET;
      shadow_slot_base <= '0;
      shadow_iter_max <= ITER_MAX_RESET;
      shadow_epsilon <= EPSILON_RESET;
      shadow_outlier_threshold <= OUTLIER_THRESHOLD_RESET;
      shadow_w_minimum <= W_MINIMUM_RESET;
      shadow_homography <= HOMOGRAPHY_RESET;
    end else if (write_strobe) begin
      case (access_index)
        INDEX_STREAM_CONFIG: begin
          shadow_pixel_shift <= apb_pwdata[3:0];
          shadow_previous_valid <= apb_pwdata[8];
        end
        INDEX_EIGEN_THRESHOLD: begin
          shadow_eigen_threshold <= apb_pwdata[25:0];
        end
        INDEX_SLOT_BASE0, INDEX_SLOT_BASE1, INDEX_SLOT_BASE2: begin
          shadow_slot_base[2'(access_index - INDEX_SLOT_BASE0)] <= apb_pwdata[31:12];
        end
        INDEX_TRACK_CONFIG: begin
          shadow_iter_max <= apb_pwdata[2:0];
          shadow_epsilon <= apb_pwdata[15:8];
        end
        INDEX_OUTLIER_THRESHOLD: begin
          shadow_outlier_threshold <= apb_pwdata[15:0];
        end
        INDEX_W_MINIMUM: begin
          shadow_w_minimum <= apb_pwdata;
        end
        default: begin
          if ((access_index >= INDEX_H0) && (access_index <= INDEX_H8)) begin
            shadow_homography[4'(access_index - INDEX_H0)] <= apb_pwdata;
          end
        end
      endcase
    end
  end

  // control registers
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      irq_enable <= '1;
      bist_start_inverted <= 1'b1;
    end else if (write_strobe) begin
      if (access_index == INDEX_IRQ_ENABLE) begin
        irq_enable <= apb_pwdata[EVENT_COUNT-1:0];
      end
      if (access_index == INDEX_BIST_CONTROL) begin
        bist_start_inverted <= !apb_pwdata[0];
      end
    end
  end

  // the commit copies the shadow into the bank once no transfer is in flight
  assign commit_write = write_strobe && (access_index == INDEX_COMMIT) && apb_pwdata[0];
  assign bank_idle = !bank_request && !bank_release;
  assign bank_copy = bank_idle && commit_copy;
  // The request rises one edge after the bank has loaded. A reset that reaches any flop of the commit before
  // the load edge reaches the request flop before the next edge, since the recovery checks hold every branch
  // of the reset tree within a pclk period.
  assign bank_start = bank_idle && !commit_copy && !bank_load && bank_send && core_active && !bank_acknowledge_seen;
  assign bank_complete = bank_release && !bank_acknowledge_seen && core_active;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      commit_pending <= 1'b0;
      commit_copy <= 1'b0;
    end else begin
      if (commit_write) begin
        commit_pending <= 1'b1;
      end else if (bank_complete && !commit_copy) begin
        commit_pending <= 1'b0;
      end
      if (commit_write) begin
        commit_copy <= 1'b1;
      end else if (bank_copy) begin
        commit_copy <= 1'b0;
      end
    end
  end

  // The bank loads from a registered enable that presetn clears, so that a presetn asserted before the edge
  // that sets it cannot load the bank while the shadow registers are being reset; a bank loaded at the edge
  // that a presetn meets is not requested, since the request waits for the next edge (bank_start). The bank
  // itself has no reset, so that presetn cannot change it under a capture in flight.
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      bank_load <= 1'b0;
    end else begin
      bank_load <= bank_copy;
    end
  end

  always_ff @(posedge pclk) begin
    if (bank_load) begin
      bank_pixel_shift <= shadow_pixel_shift;
      bank_previous_valid <= shadow_previous_valid;
      bank_eigen_threshold <= shadow_eigen_threshold;
      bank_slot_base <= shadow_slot_base;
      bank_iter_max <= shadow_iter_max;
      bank_epsilon <= shadow_epsilon;
      bank_outlier_threshold <= shadow_outlier_threshold;
      bank_w_minimum <= shadow_w_minimum;
      bank_homography <= shadow_homography;
    end
  end

  // A send starts only at an edge at which the bank loads, so a presetn that clears bank_load before that edge
  // sends nothing, whatever the bank held. A bank that reached the core before its reset is sent again.
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      bank_send <= 1'b0;
      bank_delivered <= 1'b0;
    end else begin
      if (bank_load || (!core_active && bank_delivered)) begin
        bank_send <= 1'b1;
      end else if (bank_complete) begin
        bank_send <= 1'b0;
      end
      if (bank_complete) begin
        bank_delivered <= 1'b1;
      end
    end
  end

  // four-phase request toward clk
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      bank_request <= 1'b0;
      bank_release <= 1'b0;
    end else if (!core_active) begin
      bank_request <= 1'b0;
      bank_release <= 1'b0;
    end else if (bank_start) begin
      bank_request <= 1'b1;
    end else if (bank_request && bank_acknowledge_seen) begin
      bank_request <= 1'b0;
      bank_release <= 1'b1;
    end else if (bank_complete) begin
      bank_release <= 1'b0;
    end
  end

  // status events, one stage beyond the synchronizer so that toggles cleared by rst_n arrive after core_active has dropped
  assign event_new = core_active ? (event_toggle_delayed ^ event_toggle_previous) : '0;
  assign status_clear = (write_strobe && (access_index == INDEX_STATUS)) ? apb_pwdata[EVENT_COUNT-1:0] : '0;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      event_toggle_delayed <= '0;
      event_toggle_previous <= '0;
      status <= '0;
      irq <= 1'b0;
    end else begin
      event_toggle_delayed <= event_toggle_seen;
      event_toggle_previous <= event_toggle_delayed;
      if (!core_active) begin
        status <= '0;
      end else begin
        status <= (status & ~status_clear) | event_new;
      end
      irq <= |(status & irq_enable);
    end
  end

  // counters and bist results from clk
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      status_acknowledge <= 1'b0;
      loop_cycles_value <= '0;
      frames_built_value <= '0;
      frames_tracked_value <= '0;
      bist_done_value <= '0;
      bist_pass_value <= '0;
    end else if (!core_active) begin
      status_acknowledge <= 1'b0;
      loop_cycles_value <= '0;
      frames_built_value <= '0;
      frames_tracked_value <= '0;
      bist_done_value <= '0;
      bist_pass_value <= '0;
    end else begin
      status_acknowledge <= status_request_seen;
      if (status_request_seen && !status_acknowledge) begin
        loop_cycles_value <= loop_cycles_hold;
        frames_built_value <= frames_built_hold;
        frames_tracked_value <= frames_tracked_hold;
        bist_done_value <= bist_done_hold;
        bist_pass_value <= bist_pass_hold;
      end
    end
  end

  // loop counter clear, carried as a toggle
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      loop_clear_toggle <= 1'b0;
    end else if (!core_active) begin
      loop_clear_toggle <= 1'b0;
    end else if (write_strobe && (access_index == INDEX_LOOP_CYCLES_MAX)) begin
      loop_clear_toggle <= !loop_clear_toggle;
    end
  end

  // synchronizers into clk
  ofe_sync u_apb_active_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (apb_rst_n),
    .q     (apb_active)
  );

  ofe_sync u_bank_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (bank_request),
    .q     (bank_request_seen)
  );

  ofe_sync u_status_acknowledge_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (status_acknowledge),
    .q     (status_acknowledge_seen)
  );

  ofe_sync u_loop_clear_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (loop_clear_toggle),
    .q     (loop_clear_seen)
  );

  // START is kept and crossed inverted so that bist_start is high from rst_n and a level held through the reset makes no edge
  ofe_sync u_bist_start_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (bist_start_inverted),
    .q     (bist_start_inverted_seen)
  );

  assign bist_start = !bist_start_inverted_seen;

  // configuration capture
  assign bank_capture = bank_request_seen && !bank_acknowledge && apb_active;

  always_comb begin
    iter_max_normalized = bank_iter_max;
    if (bank_iter_max == 3'd0) begin
      iter_max_normalized = 3'd1;
    end else if (bank_iter_max > 3'd5) begin
      iter_max_normalized = 3'd5;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bank_acknowledge <= 1'b0;
    end else begin
      bank_acknowledge <= bank_request_seen && apb_active;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_valid <= 1'b0;
      cfg_pixel_shift <= '0;
      cfg_previous_valid <= 1'b0;
      cfg_eigen_threshold <= EIGEN_THRESHOLD_RESET;
      cfg_slot_base <= '0;
      cfg_iter_max <= ITER_MAX_RESET;
      cfg_epsilon <= EPSILON_RESET;
      cfg_outlier_threshold <= OUTLIER_THRESHOLD_RESET;
      cfg_w_minimum <= W_MINIMUM_RESET;
      cfg_homography <= HOMOGRAPHY_RESET;
    end else if (bank_capture) begin
      cfg_valid <= 1'b1;
      cfg_pixel_shift <= bank_pixel_shift;
      cfg_previous_valid <= bank_previous_valid;
      cfg_eigen_threshold <= bank_eigen_threshold;
      cfg_slot_base <= bank_slot_base;
      cfg_iter_max <= iter_max_normalized;
      cfg_epsilon <= bank_epsilon;
      cfg_outlier_threshold <= bank_outlier_threshold;
      cfg_w_minimum <= bank_w_minimum;
      cfg_homography <= bank_homography;
    end
  end

  // event toggles, held at zero while the apb side is in reset
  // events are gathered over four clk cycles so that every toggle level lasts longer than a pclk period
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_window <= '0;
      event_gathered <= '0;
      event_toggle <= '0;
    end else if (!apb_active) begin
      event_window <= '0;
      event_gathered <= '0;
      event_toggle <= '0;
    end else begin
      event_window <= event_window + 2'd1;
      if (event_window == 2'd3) begin
        event_gathered <= '0;
        event_toggle <= event_toggle ^ (event_gathered | status_event);
      end else begin
        event_gathered <= event_gathered | status_event;
      end
    end
  end

  // repeating request that carries the counters to pclk
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_request <= 1'b0;
    end else if (!apb_active) begin
      status_request <= 1'b0;
    end else if (!status_request && !status_acknowledge_seen) begin
      status_request <= 1'b1;
    end else if (status_request && status_acknowledge_seen) begin
      status_request <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      loop_cycles_hold <= '0;
      frames_built_hold <= '0;
      frames_tracked_hold <= '0;
      bist_done_hold <= '0;
      bist_pass_hold <= '0;
    end else if (!status_request && !status_acknowledge_seen) begin
      loop_cycles_hold <= loop_cycles_max;
      frames_built_hold <= frames_built;
      frames_tracked_hold <= frames_tracked;
      bist_done_hold <= bist_done;
      bist_pass_hold <= bist_pass;
    end
  end

  // loop counter clear pulse, one stage beyond the synchronizer so that a toggle cleared by presetn arrives after apb_active has dropped
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      loop_clear_delayed <= 1'b0;
      loop_clear_previous <= 1'b0;
      loop_cycles_clear <= 1'b0;
    end else begin
      loop_clear_delayed <= loop_clear_seen;
      loop_clear_previous <= loop_clear_delayed;
      loop_cycles_clear <= apb_active && (loop_clear_delayed ^ loop_clear_previous);
    end
  end

endmodule
