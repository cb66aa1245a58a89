module ofe_scan_out (
  input  logic       scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // each gate's B input moves from scan_in to its chain's last flop when the chains are stitched
  for (genvar chain = 0; chain < 8; chain++) begin : gate
    sg13g2_and2_1 u_cell (
      .A (scan_en),
      .B (scan_in[chain]),
      .X (scan_out[chain])
    );
  end

endmodule
