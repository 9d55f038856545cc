// Behavioural model of the 64x64 register file with one write and one read port.
`ifndef P2L_MACRO_CLOCK
`define P2L_MACRO_CLOCK
// Time of the last rising edge of core_clk, which the bench sets in the step that makes the edge.
// Every model declares it unless an earlier file has, so that each model also builds alone.
package p2l_macro_clock;
  realtime core_rise = 0.0;
endpackage
`endif

module fakeregfile_64x64 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] memory [0:63];

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // A read of the word being written returns the old word. The design never does
  // this, which its own assertions check once reset has acted.
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // CLOCK CHECK
  // A clock pin may rise only with core_clk. The check sits here because the netlists keep the model
  // but flatten the clock gates in front of it.
  always @(posedge wclk) begin
    if ($realtime != p2l_macro_clock::core_rise)
      $error("%m: wclk rose at %0.3f ns, off the rising edge of core_clk at %0.3f ns", $realtime,
             p2l_macro_clock::core_rise);
  end

  always @(posedge rclk) begin
    if ($realtime != p2l_macro_clock::core_rise)
      $error("%m: rclk rose at %0.3f ns, off the rising edge of core_clk at %0.3f ns", $realtime,
             p2l_macro_clock::core_rise);
  end

endmodule
