// Behavioural model of the 256x64 single-port SRAM macro.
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

endmodule
