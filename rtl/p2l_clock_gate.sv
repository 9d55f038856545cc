// Clock gate built from the kit's ICGx2 cell.
module p2l_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // ICGx1 is avoided because its slew at a 20 fF group breaks the clock-pin limit
  ICGx2_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
