// Two-port 128x64 run buffer around the kit register file.
module p2l_sram_128x64_2p (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic write_clk;
  logic read_clk;

  // Each port is clocked only in cycles that use it
  p2l_macro_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  p2l_macro_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .rclk      (read_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
