module ofe_cluster_labels
  import ofe_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       shift,
  input  logic       cell_labelled,
  input  logic [4:0] cell_label,
  input  logic       merge,
  input  logic [4:0] merged_label,

  output logic       above_labelled,
  output logic [4:0] above_label,
  output logic       left_labelled,
  output logic [4:0] left_label
);

  logic                    shift_clk;
  logic [GRID_COLUMNS-1:0] labelled;
  logic [4:0]              label [GRID_COLUMNS];

  ofe_clock_gate u_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  // one label per column, newest at 0, the cell above the next one at the far end
  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      labelled <= '0;
      for (int column = 0; column < GRID_COLUMNS; column++) begin
        label[column] <= '0;
      end
    end else begin
      labelled <= {labelled[GRID_COLUMNS-2:0], cell_labelled};
      label[0] <= cell_label;
      for (int column = 1; column < GRID_COLUMNS; column++) begin
        // an unlabelled entry may be rewritten too, its index is never read
        if (merge && (label[column-1] == merged_label)) begin
          label[column] <= cell_label;
        end else begin
          label[column] <= label[column-1];
        end
      end
    end
  end

  assign above_labelled = labelled[GRID_COLUMNS-1];
  assign above_label = label[GRID_COLUMNS-1];
  assign left_labelled = labelled[0];
  assign left_label = label[0];

endmodule
