`timescale 1ns / 1ps

module ofe_tb_inside #(
  parameter type config_t = logic,
  parameter real PCLK_NS  = 20.0
) (
  input logic clk,
  input logic rst_n
);

  // window-sum slots of the tensor unit. On levels 0 and 2 a new window row may start over a slot only once
  // the descriptor writer has read the descriptor of the row it holds, and on level 1 a new quarter only once
  // both descriptor rows that add the old one have fetched it. A sum is written three cycles after its issue,
  // so the window row is taken from the issue's row delayed by three cycles.
  logic [3:0]      sums_first;
  logic [3:0][8:0] sums_row;

  for (genvar m = 0; m < 4; m++) begin : sums_tap
    assign sums_first[m] = ofe_tb.dut.u_tensor.memory_path[m].u_accumulate.write_valid
                           && ofe_tb.dut.u_tensor.memory_path[m].u_accumulate.stage[3].first;
    assign sums_row[m] = ofe_tb.dut.u_tensor.memory_path[m].u_accumulate.row;
  end

  logic [1:0] window_unread [0:3][0:159];
  int         window_owner [0:3][0:159];
  int         quarter_due [0:159][0:1];
  int         quarter_owner [0:159];
  int         issue_row [0:3][1:3];
  int         windows_replaced = 0;
  int         quarters_replaced = 0;

  always @(posedge clk) begin
    logic [8:0] address;
    int         entry;
    int         word;
    int         level;
    int         row;
    if (!rst_n) begin
      for (int m = 0; m < 4; m++) begin
        for (int k = 0; k < 160; k++) begin
          window_unread[m][k] = 2'b00;
          window_owner[m][k] = -1;
        end
        issue_row[m] = '{0, 0, 0};
      end
      for (int k = 0; k < 160; k++) begin
        quarter_due[k] = '{0, 0};
        quarter_owner[k] = -1;
      end
    end else begin
      // read-outs and fetches of the cycle go first
      address = ofe_tb.dut.u_tensor.writer_address;
      for (int m = 0; m < 4; m++) begin
        if (m != 1 && ofe_tb.dut.u_tensor.writer_request[m] && ofe_tb.dut.u_tensor.writer_grant[m] && address < 9'd480
            && address % 3 != 2) begin
          window_unread[m][address / 3][address % 3] = 1'b0;
        end
      end
      address = ofe_tb.dut.u_tensor.fetch_address;
      if (ofe_tb.dut.u_tensor.fetch_request[1] && ofe_tb.dut.u_tensor.fetch_grant[1] && address < 9'd320
          && quarter_due[address / 2][address % 2] > 0) begin
        quarter_due[address / 2][address % 2]--;
      end

      for (int m = 0; m < 4; m++) begin
        address = ofe_tb.dut.u_tensor.sums_write_address[m];
        if (sums_first[m] && m == 1 && address < 9'd320) begin
          entry = address / 2;
          word = address % 2;
          row = (issue_row[m][3] + 1) / 4;
          if (quarter_due[entry][word] > 0) begin
            ofe_tb.fail($sformatf("level 1 quarter %0d starts over quarter %0d in column %0d with %0d of its descriptor fetches outstanding",
                                  row, quarter_owner[entry], entry % 80, quarter_due[entry][word]));
          end
          quarter_due[entry][word] = (row == 0 || row == 60) ? 1 : 2;
          quarter_owner[entry] = word == 1 ? row : quarter_owner[entry];
          quarters_replaced += int'(word == 0);
        end else if (sums_first[m] && m != 1 && address < 9'd480 && address % 3 != 2) begin
          entry = address / 3;
          word = address % 3;
          level = m == 0 ? 0 : 2;
          if (level == 0) begin
            row = (issue_row[m][3] - 1) / 8;
          end else begin
            row = issue_row[m][3] == 0 ? entry / 80 : issue_row[m][3] / 2 + 1;
          end
          if (window_unread[m][entry][word]) begin
            ofe_tb.fail($sformatf("level %0d window row %0d starts over window row %0d in column %0d before the descriptor writer read its descriptor",
                                  level, row, window_owner[m][entry], entry % 80));
          end
          window_unread[m][entry][word] = 1'b1;
          window_owner[m][entry] = word == 1 ? row : window_owner[m][entry];
          windows_replaced += int'(word == 0);
        end
      end

      for (int m = 0; m < 4; m++) begin
        issue_row[m][3] = issue_row[m][2];
        issue_row[m][2] = issue_row[m][1];
        issue_row[m][1] = int'(sums_row[m]);
      end
    end
  end

  // configuration held by the core
  function automatic config_t core_config();
    return '{pixel_shift: ofe_tb.dut.u_registers.cfg_pixel_shift,
             previous_valid: ofe_tb.dut.u_registers.cfg_previous_valid,
             eigen_threshold: ofe_tb.dut.u_registers.cfg_eigen_threshold,
             slot_base: ofe_tb.dut.u_registers.cfg_slot_base,
             iter_max: ofe_tb.dut.u_registers.cfg_iter_max,
             epsilon: ofe_tb.dut.u_registers.cfg_epsilon,
             outlier_threshold: ofe_tb.dut.u_registers.cfg_outlier_threshold,
             w_minimum: ofe_tb.dut.u_registers.cfg_w_minimum,
             homography: ofe_tb.dut.u_registers.cfg_homography};
  endfunction

  // presetn reaches commit_copy 0.3 pclk periods late, and so does it reach bank_load where the bank loads
  // from that flop. Both are forced to their values at the assertion of presetn, and bank_load takes its input
  // at the pclk edge P1 inside the delay as a flop would.
  localparam real LATE_RESET_NS = 0.3 * PCLK_NS;

  logic late_copy = 1'b0;
  logic late_load = 1'b0;
  logic request_at_reset;
  logic copy_at_reset;

  // called by the process that asserts presetn, just before it does, so that no flop sees the reset first
  task automatic hold_copy();
    request_at_reset = ofe_tb.dut.u_registers.bank_request;
    copy_at_reset = ofe_tb.dut.u_registers.commit_copy;
    late_copy = copy_at_reset;
    force ofe_tb.dut.u_registers.commit_copy = late_copy;
`ifndef OFE_NO_BANK_LOAD
    late_load = ofe_tb.dut.u_registers.bank_load;
    force ofe_tb.dut.u_registers.bank_load = late_load;
`endif
  endtask

  // samples around the send, release of the forces
  task automatic late_reset(input real request_edge, input real edge_time, input real lead);
    logic request_early;
    logic request_late;
    logic copy_late;
    logic enable_at_edge;
    #(request_edge - 1.0 - $realtime);
    request_early = ofe_tb.dut.u_registers.bank_request;
    #2.0;
    request_late = ofe_tb.dut.u_registers.bank_request;
    copy_late = ofe_tb.dut.u_registers.commit_copy;

    #(edge_time - 0.5 - $realtime);
    enable_at_edge = ofe_tb.dut.u_registers.bank_copy;
    #0.6;
`ifndef OFE_NO_BANK_LOAD
    late_load = enable_at_edge;
`endif

    #(edge_time - lead + LATE_RESET_NS - $realtime);
    late_copy = 1'b0;
    release ofe_tb.dut.u_registers.commit_copy;
`ifndef OFE_NO_BANK_LOAD
    late_load = 1'b0;
    release ofe_tb.dut.u_registers.bank_load;
`endif

    // checks once presetn has risen
    wait (ofe_tb.presetn);
    ofe_tb.check(!request_early && request_late && copy_late, "the request of the send did not rise at the COMMIT access edge");
    ofe_tb.check(request_at_reset && copy_at_reset, "the request was down or no copy was pending when presetn was asserted");
    ofe_tb.check(enable_at_edge, "the copy enable was low before the pclk edge within the delayed reset");
    ofe_tb.check(!ofe_tb.dut.u_registers.commit_copy, "commit_copy is not cleared once the delayed reset has arrived");
  endtask

  // presetn reaching flops of the commit late, each group after its own delay from the pin: the slot-base
  // shadows, bank_load, the request flops (bank_send, bank_request and both core_active stages) and the
  // core's presetn synchronizer. A delayed flop keeps its value at the assertion, takes its input at each
  // pclk edge before the reset arrives, sampled 10 ps ahead of the edge and shown 10 ps after it as a flop
  // would, and is then cleared and released. The core's synchronizer sees its input high until then.
  localparam int GROUP_SLOTS = 0;
  localparam int GROUP_LOAD = 1;
  localparam int GROUP_REQUEST = 2;
  localparam int GROUP_VIEW = 3;

  logic [2:0][19:0] delayed_slots;
  logic             delayed_load;
  logic             delayed_send;
  logic             delayed_request;
  logic [1:0]       delayed_active;

  logic             load_at_edge;
  logic [19:0]      bank_base_before_edge;
  logic [19:0]      bank_base_after_edge;
  logic             request_at_c1;

  // called just before presetn is asserted
  task automatic hold_groups(input real delays [0:3]);
    if (delays[GROUP_SLOTS] > 0.0) begin
      delayed_slots = ofe_tb.dut.u_registers.shadow_slot_base;
      force ofe_tb.dut.u_registers.shadow_slot_base = delayed_slots;
    end
`ifndef OFE_NO_BANK_LOAD
    if (delays[GROUP_LOAD] > 0.0) begin
      delayed_load = ofe_tb.dut.u_registers.bank_load;
      force ofe_tb.dut.u_registers.bank_load = delayed_load;
    end
`endif
    if (delays[GROUP_REQUEST] > 0.0) begin
      delayed_send = ofe_tb.dut.u_registers.bank_send;
      delayed_request = ofe_tb.dut.u_registers.bank_request;
      delayed_active = {ofe_tb.dut.u_registers.u_core_active_sync.q, ofe_tb.dut.u_registers.u_core_active_sync.stage1};
      force ofe_tb.dut.u_registers.bank_send = delayed_send;
      force ofe_tb.dut.u_registers.bank_request = delayed_request;
      force ofe_tb.dut.u_registers.u_core_active_sync.stage1 = delayed_active[0];
      force ofe_tb.dut.u_registers.u_core_active_sync.q = delayed_active[1];
    end
    if (delays[GROUP_VIEW] > 0.0) begin
      force ofe_tb.dut.u_registers.u_apb_active_sync.stage1 = 1'b1;
    end
  endtask

  task automatic release_group(input int group);
    case (group)
      GROUP_SLOTS: begin
        delayed_slots = '0;
        release ofe_tb.dut.u_registers.shadow_slot_base;
      end
`ifndef OFE_NO_BANK_LOAD
      GROUP_LOAD: begin
        delayed_load = 1'b0;
        release ofe_tb.dut.u_registers.bank_load;
      end
`endif
      GROUP_REQUEST: begin
        delayed_send = 1'b0;
        delayed_request = 1'b0;
        delayed_active = 2'b00;
        release ofe_tb.dut.u_registers.bank_send;
        release ofe_tb.dut.u_registers.bank_request;
        release ofe_tb.dut.u_registers.u_core_active_sync.stage1;
        release ofe_tb.dut.u_registers.u_core_active_sync.q;
      end
      GROUP_VIEW: begin
        release ofe_tb.dut.u_registers.u_apb_active_sync.stage1;
      end
      default: begin
      end
    endcase
  endtask

  // delayed shadows only hold, since presetn has cleared the access flops that write them
  task automatic delayed_group(input int group, input real delay);
    real        arrival;
    real        edge_time;
    logic       load_next;
    logic       send_next;
    logic       request_next;
    logic [1:0] active_next;
    arrival = $realtime + delay;
    edge_time = ofe_tb.next_pclk_rise($realtime);
    while (group != GROUP_SLOTS && group != GROUP_VIEW && edge_time < arrival) begin
      #(edge_time - 0.01 - $realtime);
      load_next = ofe_tb.dut.u_registers.bank_copy;
`ifdef OFE_SEND_FROM_COPY
      if (ofe_tb.dut.u_registers.bank_copy || (!ofe_tb.dut.u_registers.core_active && ofe_tb.dut.u_registers.bank_delivered)) begin
`else
      if (ofe_tb.dut.u_registers.bank_load || (!ofe_tb.dut.u_registers.core_active && ofe_tb.dut.u_registers.bank_delivered)) begin
`endif
        send_next = 1'b1;
      end else begin
        send_next = ofe_tb.dut.u_registers.bank_send && !ofe_tb.dut.u_registers.bank_complete;
      end
      if (!ofe_tb.dut.u_registers.core_active) begin
        request_next = 1'b0;
      end else if (ofe_tb.dut.u_registers.bank_start) begin
        request_next = 1'b1;
      end else begin
        request_next = ofe_tb.dut.u_registers.bank_request && !ofe_tb.dut.u_registers.bank_acknowledge_seen;
      end
      active_next = {ofe_tb.dut.u_registers.u_core_active_sync.stage1, ofe_tb.dut.u_registers.u_core_active_sync.d};
      #0.02;
      if (group == GROUP_LOAD) begin
        delayed_load = load_next;
      end else begin
        delayed_send = send_next;
        delayed_request = request_next;
        delayed_active = active_next;
      end
      edge_time += PCLK_NS;
    end
    #(arrival - $realtime);
    release_group(group);
  endtask

  // runs from the assertion of presetn
  task automatic delayed_groups(input real delays [0:3]);
    fork
      if (delays[GROUP_SLOTS] > 0.0) delayed_group(GROUP_SLOTS, delays[GROUP_SLOTS]);
      if (delays[GROUP_LOAD] > 0.0) delayed_group(GROUP_LOAD, delays[GROUP_LOAD]);
      if (delays[GROUP_REQUEST] > 0.0) delayed_group(GROUP_REQUEST, delays[GROUP_REQUEST]);
      if (delays[GROUP_VIEW] > 0.0) delayed_group(GROUP_VIEW, delays[GROUP_VIEW]);
    join
  endtask

  // the load enable before the load edge, the bank after it and the request synchronizer after C1
  task automatic watch_load_edge(input real edge_time, input real c1);
    #(edge_time - 0.1 - $realtime);
`ifndef OFE_NO_BANK_LOAD
    load_at_edge = ofe_tb.dut.u_registers.bank_load;
`else
    load_at_edge = ofe_tb.dut.u_registers.bank_copy;
`endif
    bank_base_before_edge = ofe_tb.dut.u_registers.bank_slot_base[0];
    #0.2;
    bank_base_after_edge = ofe_tb.dut.u_registers.bank_slot_base[0];
    #(c1 + 0.1 - $realtime);
    request_at_c1 = ofe_tb.dut.u_registers.u_bank_request_sync.stage1;
  endtask

endmodule
