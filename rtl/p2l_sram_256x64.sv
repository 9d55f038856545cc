// Single-port 256x64 staging RAM around the kit macro.
module p2l_sram_256x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_clk;

  // The macro is clocked only in cycles that access it
  p2l_macro_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
