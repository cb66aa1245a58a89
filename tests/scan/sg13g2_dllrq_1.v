module sg13g2_dllrq_1 (
  input      D,
  input      GATE_N,
  input      RESET_B,
  output reg Q
);

  always_latch begin
    if (!RESET_B)
      Q = 1'b0;
    else if (!GATE_N)
      Q = D;
  end

endmodule
