`timescale 1ns/1ps

module ofe_xprop_tb;

  localparam real CLK_HALF_NS = 4.255;
  localparam real PCLK_HALF_NS = 10.0;
  localparam int RESET_PCLK_CYCLES = 4;
  localparam int RUN_CLK_CYCLES = 400;
  localparam int CONTROLS = 20;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;

  logic [15:0]  pix_tdata = '0;
  logic         pix_tvalid = 1'b0;
  logic         pix_tuser = 1'b0;
  logic         pix_tlast = 1'b0;
  logic         axi_wr_awready = 1'b0;
  logic         axi_wr_wready = 1'b0;
  logic [1:0]   axi_wr_bresp = '0;
  logic         axi_wr_bvalid = 1'b0;
  logic         axi_rd_arready = 1'b0;
  logic [127:0] axi_rd_rdata = '0;
  logic [1:0]   axi_rd_rresp = '0;
  logic         axi_rd_rlast = 1'b0;
  logic         axi_rd_rvalid = 1'b0;
  logic         res_tready = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;

  wire          pix_tready;
  wire [31:0]   axi_wr_awaddr;
  wire [7:0]    axi_wr_awlen;
  wire [2:0]    axi_wr_awsize;
  wire [1:0]    axi_wr_awburst;
  wire          axi_wr_awvalid;
  wire [127:0]  axi_wr_wdata;
  wire [15:0]   axi_wr_wstrb;
  wire          axi_wr_wlast;
  wire          axi_wr_wvalid;
  wire          axi_wr_bready;
  wire [31:0]   axi_rd_araddr;
  wire [7:0]    axi_rd_arlen;
  wire [2:0]    axi_rd_arsize;
  wire [1:0]    axi_rd_arburst;
  wire          axi_rd_arvalid;
  wire          axi_rd_rready;
  wire [63:0]   res_tdata;
  wire          res_tvalid;
  wire          res_tlast;
  wire [31:0]   apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          irq;
  wire [7:0]    scan_out;

  ofe dut (.*);

  always #(CLK_HALF_NS) clk = ~clk;
  always #(PCLK_HALF_NS) pclk = ~pclk;

  // control outputs, each with its name
  wire [CONTROLS-1:0] control = {pix_tready, axi_wr_awvalid, axi_wr_wvalid, axi_wr_wlast, axi_wr_bready,
                                 axi_rd_arvalid, axi_rd_rready, res_tvalid, res_tlast, apb_pready,
                                 apb_pslverr, irq, scan_out};
  string names [CONTROLS] = '{"pix_tready", "axi_wr_awvalid", "axi_wr_wvalid", "axi_wr_wlast", "axi_wr_bready",
                              "axi_rd_arvalid", "axi_rd_rready", "res_tvalid", "res_tlast", "apb_pready",
                              "apb_pslverr", "irq", "scan_out[7]", "scan_out[6]", "scan_out[5]", "scan_out[4]",
                              "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"};

  logic checking = 1'b0;
  int   edges = 0;
  int   unknown_edges = 0;
  int   errors = 0;

  // flops update 10 ps after the edge, so this sees the settled values of the cycle before
  always @(posedge clk) begin
    if (checking) begin
      edges++;
      if ($isunknown(control)) begin
        unknown_edges++;
        for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
          logic value;
          value = control[CONTROLS-1-bit_index];
          if (value !== 1'b0 && value !== 1'b1 && unknown_edges == 1)
            $display("unknown: %s is %b at %0.3f ns", names[bit_index], value, $realtime);
        end
      end
    end
  end

  // setup in one pclk cycle and access in the next, driven on the falling edge
  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    do
      @(posedge pclk);
    while (apb_pready !== 1'b1 && !$isunknown(apb_pready));
    read_data = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    if (!write && $isunknown(read_data)) begin
      $display("unknown: apb_prdata is %h for a read of 0x%03h at %0.3f ns", read_data, address, $realtime);
      errors++;
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic expected_error);
    logic [31:0] data;
    logic error;
    apb(1'b0, address, '0, data, error);
    if (data !== expected || error !== expected_error) begin
      $display("read of 0x%03h gave %h with pslverr %b, expected %h with %b", address, data, error, expected, expected_error);
      errors++;
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic expected_error);
    logic [31:0] unused;
    logic error;
    apb(1'b1, address, data, unused, error);
    if (error !== expected_error) begin
      $display("write of 0x%03h gave pslverr %b, expected %b", address, error, expected_error);
      errors++;
    end
  endtask

  initial begin
    #100us;
    $display("timeout at %0.3f ns", $realtime);
    $display("FAIL");
    $finish;
  end

  initial begin
    logic [31:0] data;
    logic error;

    // both resets with the clocks running, released away from either edge
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    #3;
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;

    // register accesses, one of them crossing to the core
    repeat (3) @(posedge pclk);
    expect_read(12'h000, 32'h4F46_4531, 1'b0);
    expect_read(12'h00C, 32'h0000_07FF, 1'b0);
    write(12'h00C, 32'h0000_0001, 1'b0);
    expect_read(12'h00C, 32'h0000_0001, 1'b0);
    write(12'h010, 32'h0000_0104, 1'b0);
    expect_read(12'h010, 32'h0000_0104, 1'b0);
    write(12'h004, 32'h0000_0001, 1'b0);
    apb(1'b0, 12'h004, '0, data, error);
    expect_read(12'h0FC, 32'h0000_0000, 1'b1);
    write(12'h008, 32'h0000_07FF, 1'b0);
    apb(1'b0, 12'h064, '0, data, error);
    apb(1'b0, 12'h074, '0, data, error);
    repeat (40) @(posedge pclk);
    expect_read(12'h004, 32'h0000_0002, 1'b0);
    expect_read(12'h008, 32'h0000_0000, 1'b0);

    repeat (RUN_CLK_CYCLES) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;
    $display("checked %0d clk edges, %0d with an unknown control output, %0d access errors", edges, unknown_edges, errors);
    if (unknown_edges == 0 && errors == 0 && edges >= RUN_CLK_CYCLES)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
