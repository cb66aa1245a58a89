`timescale 1ns / 1ps

module ofe_tb_memory (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [31:0]  axi_wr_awaddr,
  input  logic [7:0]   axi_wr_awlen,
  input  logic [2:0]   axi_wr_awsize,
  input  logic [1:0]   axi_wr_awburst,
  input  logic         axi_wr_awvalid,
  output logic         axi_wr_awready,
  input  logic [127:0] axi_wr_wdata,
  input  logic [15:0]  axi_wr_wstrb,
  input  logic         axi_wr_wlast,
  input  logic         axi_wr_wvalid,
  output logic         axi_wr_wready,
  output logic [1:0]   axi_wr_bresp,
  output logic         axi_wr_bvalid,
  input  logic         axi_wr_bready,

  input  logic [31:0]  axi_rd_araddr,
  input  logic [7:0]   axi_rd_arlen,
  input  logic [2:0]   axi_rd_arsize,
  input  logic [1:0]   axi_rd_arburst,
  input  logic         axi_rd_arvalid,
  output logic         axi_rd_arready,
  output logic [127:0] axi_rd_rdata,
  output logic [1:0]   axi_rd_rresp,
  output logic         axi_rd_rlast,
  output logic         axi_rd_rvalid,
  input  logic         axi_rd_rready
);

  localparam int WORDS = 262144;
  localparam int REGIONS = 6;
  localparam int STALLS = 64;

  localparam int HOLD_DATA = 0;
  localparam int HOLD_ADDRESS = 1;
  localparam int HOLD_RESPONSE = 2;

  typedef struct packed {
    logic [31:0] address;
    logic [7:0]  length;
  } burst_t;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  strobe;
    logic         last;
  } beat_t;

  logic [127:0] mem [0:WORDS-1];

  // set by the bench
  int          write_stall_percent = 0;
  int          read_stall_percent = 0;
  int          region_count = 0;
  logic [31:0] region_low [0:REGIONS-1];
  logic [31:0] region_high [0:REGIONS-1];
  logic        write_error_armed [0:1];
  logic [31:0] write_error_address [0:1];
  logic [1:0]  write_error_response [0:1];
  logic        read_error_armed [0:1];
  logic [31:0] read_error_address [0:1];
  logic [1:0]  read_error_response [0:1];
  int          write_error_bursts = 0;
  logic        write_response_hold = 1'b0;
  int          response_delay_max = 0;

  // planned holds of one write channel: once the burst at stall_address has been taken and stall_after of its
  // data beats have passed, the channel is held for stall_cycles
  int          stall_count = 0;
  logic [31:0] stall_address [0:STALLS-1];
  int          stall_channel [0:STALLS-1];
  int          stall_after [0:STALLS-1];
  int          stall_cycles [0:STALLS-1];

  logic [31:0] watch_address = 32'hFFFF_FFFF;

  // +read_latency=N, clk cycles from each AR handshake to the handshake of its first beat
  int          read_latency = 1;

  // seen by the bench
  string       violation = "";
  int          watch_writes = 0;
  longint      cycle = 0;
  longint      read_handshakes = 0;
  longint      write_handshakes = 0;
  longint      region_write_bursts [0:REGIONS-1];
  longint      region_read_bursts [0:REGIONS-1];
  longint      write_error_cycle [0:1];
  real         write_error_time [0:1];
  longint      read_error_cycle [0:1];
  longint      stall_start [0:STALLS-1];
  longint      stall_quiet [0:STALLS-1];
  int          outstanding_max = 0;

  burst_t      write_bursts [$];
  beat_t       write_beats [$];
  logic [1:0]  write_responses [$];
  longint      response_due [$];
  longint      last_due = 0;
  longint      stall_beat [0:STALLS-1];
  int          hold_left [0:2];
  int          hold_owner [0:2];
  longint      burst_beats = 0;
  longint      last_address_cycle = 0;
  int          outstanding = 0;
  int          write_beat = 0;
  burst_t      read_bursts [$];
  longint      read_due [$];
  int          read_beat = 0;

  burst_t      aw_held;
  logic        aw_waiting = 1'b0;
  beat_t       w_held;
  logic        w_waiting = 1'b0;
  burst_t      ar_held;
  logic        ar_waiting = 1'b0;

  initial begin
    for (int k = 0; k < REGIONS; k++) begin
      region_low[k] = '0;
      region_high[k] = '0;
      region_write_bursts[k] = 0;
      region_read_bursts[k] = 0;
    end
    for (int k = 0; k < 2; k++) begin
      write_error_armed[k] = 1'b0;
      write_error_address[k] = '0;
      write_error_response[k] = 2'b00;
      write_error_cycle[k] = -1;
      write_error_time[k] = 0.0;
      read_error_armed[k] = 1'b0;
      read_error_address[k] = '0;
      read_error_response[k] = 2'b00;
      read_error_cycle[k] = -1;
    end
    for (int k = 0; k < STALLS; k++) begin
      stall_beat[k] = -1;
      stall_start[k] = -1;
      stall_quiet[k] = -1;
    end
    for (int k = 0; k < 3; k++) begin
      hold_left[k] = 0;
      hold_owner[k] = -1;
    end
    if ($value$plusargs("read_latency=%d", read_latency) && read_latency < 1) begin
      $fatal(1, "+read_latency must be at least 1, not %0d", read_latency);
    end
  end

  function automatic void plan_stall(logic [31:0] address, int channel, int after, int cycles);
    stall_address[stall_count] = address;
    stall_channel[stall_count] = channel;
    stall_after[stall_count] = after;
    stall_cycles[stall_count] = cycles;
    stall_count++;
  endfunction

  function automatic logic writes_idle();
    return write_bursts.size() == 0 && write_beats.size() == 0 && write_responses.size() == 0 && !axi_wr_bvalid
           && hold_left[HOLD_DATA] == 0 && hold_left[HOLD_ADDRESS] == 0 && hold_left[HOLD_RESPONSE] == 0;
  endfunction

  task automatic load_previous(input string path, input logic [31:0] base);
    $readmemh(path, mem, base[21:4]);
  endtask

  function automatic void flag(string message);
    if (violation.len() == 0) begin
      violation = message;
    end
  endfunction

  function automatic logic stall(int percent);
    return percent > 0 && $urandom_range(99) < percent;
  endfunction

  // a burst must lie inside one slot and inside one 4 KB page
  function automatic int burst_region(string name, logic [31:0] address, logic [7:0] length);
    logic [31:0] last_byte;
    last_byte = address + 16 * (32'(length) + 1) - 1;
    if (address[3:0] != 4'h0) begin
      flag($sformatf("%s burst at %08h is not 16-byte aligned", name, address));
    end
    if (address[31:12] != last_byte[31:12]) begin
      flag($sformatf("%s burst at %08h, %0d beats, crosses a 4 KB boundary", name, address, length + 1));
    end
    for (int k = 0; k < region_count; k++) begin
      if (address >= region_low[k] && last_byte < region_high[k]) begin
        return k;
      end
    end
    flag($sformatf("%s burst at %08h, %0d beats, lies outside every slot", name, address, length + 1));
    return -1;
  endfunction

  // bursts completed while write_error_bursts counts down are answered with SLVERR, whatever their address
  function automatic logic [1:0] write_response(burst_t burst);
    logic [31:0] last_byte;
    last_byte = burst.address + 16 * (32'(burst.length) + 1) - 1;
    if (write_error_bursts > 0) begin
      write_error_bursts--;
      return 2'b10;
    end
    for (int k = 0; k < 2; k++) begin
      if (write_error_armed[k] && write_error_address[k] >= burst.address && write_error_address[k] <= last_byte) begin
        write_error_armed[k] = 1'b0;
        write_error_cycle[k] = cycle;
        write_error_time[k] = $realtime;
        return write_error_response[k];
      end
    end
    return 2'b00;
  endfunction

  function automatic logic [1:0] read_response(logic [31:0] address);
    for (int k = 0; k < 2; k++) begin
      if (read_error_armed[k] && read_error_address[k][31:4] == address[31:4]) begin
        read_error_armed[k] = 1'b0;
        read_error_cycle[k] = cycle;
        return read_error_response[k];
      end
    end
    return 2'b00;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    burst_t      burst;
    beat_t       beat;
    logic [31:0] address;
    int          region;

    if (!rst_n) begin
      // outstanding transactions are abandoned with the block
      write_bursts.delete();
      write_beats.delete();
      write_responses.delete();
      response_due.delete();
      read_bursts.delete();
      read_due.delete();
      outstanding = 0;
      for (int k = 0; k < 3; k++) begin
        hold_left[k] = 0;
      end
      write_beat = 0;
      read_beat = 0;
      aw_waiting = 1'b0;
      w_waiting = 1'b0;
      ar_waiting = 1'b0;
      axi_wr_awready <= 1'b0;
      axi_wr_wready <= 1'b0;
      axi_wr_bvalid <= 1'b0;
      axi_wr_bresp <= 2'b00;
      axi_rd_arready <= 1'b0;
      axi_rd_rvalid <= 1'b0;
      axi_rd_rdata <= '0;
      axi_rd_rresp <= 2'b00;
      axi_rd_rlast <= 1'b0;
    end else begin
      cycle++;

      // a master keeps valid and payload until the handshake
      if (aw_waiting && (!axi_wr_awvalid || axi_wr_awaddr != aw_held.address || axi_wr_awlen != aw_held.length)) begin
        flag("write address changed or withdrawn before awready");
      end
      if (w_waiting && (!axi_wr_wvalid || axi_wr_wdata != w_held.data || axi_wr_wlast != w_held.last)) begin
        flag("write data changed or withdrawn before wready");
      end
      if (ar_waiting && (!axi_rd_arvalid || axi_rd_araddr != ar_held.address || axi_rd_arlen != ar_held.length)) begin
        flag("read address changed or withdrawn before arready");
      end
      aw_waiting = axi_wr_awvalid && !axi_wr_awready;
      aw_held = '{address: axi_wr_awaddr, length: axi_wr_awlen};
      w_waiting = axi_wr_wvalid && !axi_wr_wready;
      w_held = '{data: axi_wr_wdata, strobe: axi_wr_wstrb, last: axi_wr_wlast};
      ar_waiting = axi_rd_arvalid && !axi_rd_arready;
      ar_held = '{address: axi_rd_araddr, length: axi_rd_arlen};

      // write response handshake
      if (axi_wr_bvalid && axi_wr_bready) begin
        void'(write_responses.pop_front());
        void'(response_due.pop_front());
        outstanding--;
      end

      // write address
      if (axi_wr_awvalid && axi_wr_awready) begin
        if (axi_wr_awsize != 3'd4 || axi_wr_awburst != 2'd1) begin
          flag($sformatf("write burst at %08h has size %0d and type %0d", axi_wr_awaddr, axi_wr_awsize, axi_wr_awburst));
        end
        if (axi_wr_awlen > 8'd39) begin
          flag($sformatf("write burst at %08h has %0d beats", axi_wr_awaddr, axi_wr_awlen + 1));
        end
        region = burst_region("write", axi_wr_awaddr, axi_wr_awlen);
        if (region >= 0) begin
          region_write_bursts[region]++;
        end
        write_bursts.push_back('{address: axi_wr_awaddr, length: axi_wr_awlen});
        for (int k = 0; k < stall_count; k++) begin
          if (stall_beat[k] < 0 && axi_wr_awaddr == stall_address[k]) begin
            stall_beat[k] = burst_beats + longint'(stall_after[k]);
          end
        end
        burst_beats += longint'(axi_wr_awlen) + 1;
        last_address_cycle = cycle;
        outstanding++;
        outstanding_max = outstanding > outstanding_max ? outstanding : outstanding_max;
      end

      // write data, applied once its burst is known
      if (axi_wr_wvalid && axi_wr_wready) begin
        write_handshakes++;
        write_beats.push_back('{data: axi_wr_wdata, strobe: axi_wr_wstrb, last: axi_wr_wlast});
      end
      while (write_bursts.size() > 0 && write_beats.size() > 0) begin
        burst = write_bursts[0];
        beat = write_beats.pop_front();
        address = burst.address + 32'(16 * write_beat);
        if (beat.strobe != 16'hFFFF) begin
          flag($sformatf("write beat at %08h has strobes %04h", address, beat.strobe));
        end
        if (beat.last != (write_beat == int'(burst.length))) begin
          flag($sformatf("wlast is %0b on beat %0d of the burst at %08h", beat.last, write_beat, burst.address));
        end
        mem[address[21:4]] = beat.data;
        if (address[31:4] == watch_address[31:4]) begin
          watch_writes++;
        end
        if (write_beat == int'(burst.length)) begin
          last_due = response_delay_max > 0 ? cycle + longint'($urandom_range(response_delay_max, 1)) - 1 : cycle;
          last_due = response_due.size() > 0 && response_due[response_due.size() - 1] > last_due
                     ? response_due[response_due.size() - 1] : last_due;
          response_due.push_back(last_due);
          write_responses.push_back(write_response(burst));
          void'(write_bursts.pop_front());
          write_beat = 0;
        end else begin
          write_beat++;
        end
      end

      // planned holds start once their beat has been taken
      for (int k = 0; k < stall_count; k++) begin
        if (stall_beat[k] >= 0 && stall_start[k] < 0 && write_handshakes >= stall_beat[k]) begin
          stall_start[k] = cycle;
          hold_left[stall_channel[k]] = stall_cycles[k] > hold_left[stall_channel[k]] ? stall_cycles[k]
                                                                                     : hold_left[stall_channel[k]];
          hold_owner[stall_channel[k]] = k;
        end
      end

      if (!axi_wr_bvalid || axi_wr_bready) begin
        if (write_responses.size() > 0 && cycle >= response_due[0] && hold_left[HOLD_RESPONSE] == 0
            && !write_response_hold && !stall(write_stall_percent)) begin
          axi_wr_bvalid <= 1'b1;
          axi_wr_bresp <= write_responses[0];
        end else begin
          axi_wr_bvalid <= 1'b0;
          axi_wr_bresp <= 2'b00;
        end
      end
      axi_wr_awready <= hold_left[HOLD_ADDRESS] == 0 && !stall(write_stall_percent);
      axi_wr_wready <= hold_left[HOLD_DATA] == 0 && !stall(write_stall_percent);

      // a response hold records how long the master had issued no burst when it ended
      for (int k = 0; k < 3; k++) begin
        if (hold_left[k] > 0) begin
          hold_left[k]--;
          if (hold_left[k] == 0 && k == HOLD_RESPONSE) begin
            stall_quiet[hold_owner[k]] = cycle - last_address_cycle;
          end
        end
      end

      // read data handshake
      if (axi_rd_rvalid && axi_rd_rready) begin
        read_handshakes++;
        if (read_beat == int'(read_bursts[0].length)) begin
          void'(read_bursts.pop_front());
          void'(read_due.pop_front());
          read_beat = 0;
        end else begin
          read_beat++;
        end
      end

      // read address
      if (axi_rd_arvalid && axi_rd_arready) begin
        if (axi_rd_arsize != 3'd4 || axi_rd_arburst != 2'd1) begin
          flag($sformatf("read burst at %08h has size %0d and type %0d", axi_rd_araddr, axi_rd_arsize, axi_rd_arburst));
        end
        if (axi_rd_arlen > 8'd3) begin
          flag($sformatf("read burst at %08h has %0d beats", axi_rd_araddr, axi_rd_arlen + 1));
        end
        region = burst_region("read", axi_rd_araddr, axi_rd_arlen);
        if (region >= 0) begin
          region_read_bursts[region]++;
        end
        read_bursts.push_back('{address: axi_rd_araddr, length: axi_rd_arlen});
        read_due.push_back(cycle + longint'(read_latency) - 1);
      end

      if (!axi_rd_rvalid || axi_rd_rready) begin
        if (read_bursts.size() > 0 && cycle >= read_due[0] && !stall(read_stall_percent)) begin
          address = read_bursts[0].address + 32'(16 * read_beat);
          axi_rd_rvalid <= 1'b1;
          axi_rd_rdata <= mem[address[21:4]];
          axi_rd_rresp <= read_response(address);
          axi_rd_rlast <= read_beat == int'(read_bursts[0].length);
        end else begin
          axi_rd_rvalid <= 1'b0;
          axi_rd_rlast <= 1'b0;
          axi_rd_rresp <= 2'b00;
        end
      end
      axi_rd_arready <= !stall(read_stall_percent);
    end
  end

endmodule
