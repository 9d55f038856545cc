// Clock gate for one SRAM macro clock pin.
module p2l_macro_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // A macro clock pin with its wire is about 30 fF, which ICGx6p67DC drives in 43 ps at TT
  // against the 60 ps clock-pin limit. The ICGx2 of p2l_clock_gate would take 134 ps.
  ICGx6p67DC_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
