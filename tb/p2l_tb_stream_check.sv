`timescale 1ns/1ps
module p2l_tb_stream_check #(
  parameter int WIDTH = 64,
  parameter string NAME = "stream"
) (
  input logic clk,
  input logic active,                       // domain out of reset for some cycles
  input logic valid,
  input logic ready,
  input logic [WIDTH-1:0] data,
  output int errors
);

  logic pending;
  logic [WIDTH-1:0] pending_data;

  initial begin
    errors = 0;
    pending = 1'b0;
  end

  // HOLD WHILE NOT ACCEPTED
  always @(posedge clk) begin
    if (active && pending) begin
      if (valid !== 1'b1) begin
        errors++;
        if (errors <= 5) $display("ERROR %0t: %s valid dropped before ready", $time, NAME);
      end else if (data !== pending_data) begin
        errors++;
        if (errors <= 5) $display("ERROR %0t: %s data changed while waiting, was %h now %h", $time, NAME, pending_data, data);
      end
    end
    if (active && valid !== 1'b0 && valid !== 1'b1) begin
      errors++;
      if (errors <= 5) $display("ERROR %0t: %s valid unknown", $time, NAME);
    end
    pending <= active && valid === 1'b1 && ready !== 1'b1;
    pending_data <= data;
  end

endmodule
