// Behavioural model of the 256x64 single-port SRAM macro.
`ifndef P2L_MACRO_CLOCK
`define P2L_MACRO_CLOCK
// Time of the last rising edge of core_clk, which the bench sets in the step that makes the edge.
// Every model declares it unless an earlier file has, so that each model also builds alone.
package p2l_macro_clock;
  realtime core_rise = 0.0;
endpackage
`endif

module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] memory [0:255];

  // A write replaces the word and leaves rd_out unchanged
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1) begin
        memory[addr_in] <= wd_in;
      end else if (we_in === 1'b0) begin
        rd_out <= memory[addr_in];
      end else begin
        rd_out <= {64{1'bx}};
      end
    end
  end

  // CLOCK CHECK
  // A clock pin may rise only with core_clk. The check sits here because the netlists keep the model
  // but flatten the clock gates in front of it.
  always @(posedge clk) begin
    if ($realtime != p2l_macro_clock::core_rise)
      $error("%m: clk rose at %0.3f ns, off the rising edge of core_clk at %0.3f ns", $realtime,
             p2l_macro_clock::core_rise);
  end

endmodule
