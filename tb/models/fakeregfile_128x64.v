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
  // Both clocks are one net in this design, so the write port's inputs are
  // sampled here to catch a read of the word being written.
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      rdata_out <= memory[raddr_in];
      if (wen_in === 1'b1 && raddr_in === waddr_in) begin
        $error("fakeregfile_128x64: word %0d read in the cycle it is written", raddr_in);
      end
    end
  end

endmodule
