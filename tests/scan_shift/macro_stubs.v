// The macros are outside the chains. In shift their outputs reach only functional flop inputs, which scan_en
// masks, so they read as 0 here.
module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output wire [63:0] rd_out
);
  assign rd_out = 64'h0;
endmodule

module fakeregfile_128x64 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output wire [63:0] rdata_out
);
  assign rdata_out = 64'h0;
endmodule

module fakeregfile_64x64 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output wire [63:0] rdata_out
);
  assign rdata_out = 64'h0;
endmodule
