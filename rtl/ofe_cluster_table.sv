module ofe_cluster_table #(
  parameter int BOXES = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     read_enable,
  input  logic [$clog2(BOXES)-1:0] read_index,
  output logic [6:0]               read_first_column,
  output logic [6:0]               read_last_column,
  output logic [5:0]               read_first_row,
  output logic [5:0]               read_last_row,
  output logic [12:0]              read_cells,
  output logic [28:0]              read_flow_x_sum,
  output logic [28:0]              read_flow_y_sum,

  input  logic                     write_enable,
  input  logic [$clog2(BOXES)-1:0] write_index,
  input  logic [6:0]               write_first_column,
  input  logic [6:0]               write_last_column,
  input  logic [5:0]               write_first_row,
  input  logic [5:0]               write_last_row,
  input  logic [12:0]              write_cells,
  input  logic [28:0]              write_flow_x_sum,
  input  logic [28:0]              write_flow_y_sum
);

  logic [BOXES-1:0][6:0]  first_column;
  logic [BOXES-1:0][6:0]  last_column;
  logic [BOXES-1:0][5:0]  first_row;
  logic [BOXES-1:0][5:0]  last_row;
  logic [BOXES-1:0][12:0] cells;
  logic [BOXES-1:0][28:0] flow_x_sum;
  logic [BOXES-1:0][28:0] flow_y_sum;

  // one clock gate an entry, so the shared write bus needs no load enables
  for (genvar box = 0; box < BOXES; box++) begin : entry
    logic        entry_clk;
    logic        entry_write;
    logic [6:0]  entry_first_column;
    logic [6:0]  entry_last_column;
    logic [5:0]  entry_first_row;
    logic [5:0]  entry_last_row;
    logic [12:0] entry_cells;
    logic [28:0] entry_flow_x_sum;
    logic [28:0] entry_flow_y_sum;

    assign entry_write = write_enable && (write_index == box);

    ofe_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_first_column <= '0;
        entry_last_column <= '0;
        entry_first_row <= '0;
        entry_last_row <= '0;
        entry_cells <= '0;
        entry_flow_x_sum <= '0;
        entry_flow_y_sum <= '0;
      end else begin
        entry_first_column <= write_first_column;
        entry_last_column <= write_last_column;
        entry_first_row <= write_first_row;
        entry_last_row <= write_last_row;
        entry_cells <= write_cells;
        entry_flow_x_sum <= write_flow_x_sum;
        entry_flow_y_sum <= write_flow_y_sum;
      end
    end

    assign first_column[box] = entry_first_column;
    assign last_column[box] = entry_last_column;
    assign first_row[box] = entry_first_row;
    assign last_row[box] = entry_last_row;
    assign cells[box] = entry_cells;
    assign flow_x_sum[box] = entry_flow_x_sum;
    assign flow_y_sum[box] = entry_flow_y_sum;
  end

  // registered read port
  logic        read_clk;
  logic [6:0]  selected_first_column;
  logic [6:0]  selected_last_column;
  logic [5:0]  selected_first_row;
  logic [5:0]  selected_last_row;
  logic [12:0] selected_cells;
  logic [28:0] selected_flow_x_sum;
  logic [28:0] selected_flow_y_sum;

  assign selected_first_column = first_column[read_index];
  assign selected_last_column = last_column[read_index];
  assign selected_first_row = first_row[read_index];
  assign selected_last_row = last_row[read_index];
  assign selected_cells = cells[read_index];
  assign selected_flow_x_sum = flow_x_sum[read_index];
  assign selected_flow_y_sum = flow_y_sum[read_index];

  ofe_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_first_column <= '0;
      read_last_column <= '0;
      read_first_row <= '0;
      read_last_row <= '0;
      read_cells <= '0;
      read_flow_x_sum <= '0;
      read_flow_y_sum <= '0;
    end else begin
      read_first_column <= selected_first_column;
      read_last_column <= selected_last_column;
      read_first_row <= selected_first_row;
      read_last_row <= selected_last_row;
      read_cells <= selected_cells;
      read_flow_x_sum <= selected_flow_x_sum;
      read_flow_y_sum <= selected_flow_y_sum;
    end
  end

endmodule
