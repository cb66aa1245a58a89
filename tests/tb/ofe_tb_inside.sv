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

endmodule
