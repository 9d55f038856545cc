// Sequential cells for Verilator. The kit's models build them from UDP tables, which Verilator updates at
// once, so a flop could see its neighbour's new value on the same edge and a chain would shift too far.
`timescale 1ns/1ps

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module DLLx1_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(*) if (!CLK) Q = D;
endmodule

module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(*) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx2p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(*) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx3_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(*) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx4DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(*) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(*) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx5_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(*) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx5p33DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(*) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx6p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(*) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx8DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(*) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
