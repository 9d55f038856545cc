// Behavioural model of the 128x64 register file with one write and one read port.
module fakeregfile_128x64 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] memory [0:127];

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

endmodule
