// Access and clock-edge counters bound into the SRAM wrappers and macro models.

// WRAPPER SIDE
// Counted at core_clk, on the wrapper's own enables, so the figures do not depend on
// whether the macro clocks are gated.
module macro_access_count_bank (
  input logic clk,
  input logic chip_enable
);

  longint unsigned cycles;
  longint unsigned enabled;

  initial begin
    cycles = 0;
    enabled = 0;
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (chip_enable === 1'b1) enabled <= enabled + 1;
  end

  final $display("MACRO_ACCESS %s clk %0d %0d", macro_name($sformatf("%m")), cycles, enabled);

endmodule

module macro_access_count_file (
  input logic clk,
  input logic write_enable,
  input logic read_enable
);

  longint unsigned cycles;
  longint unsigned writes;
  longint unsigned reads;

  initial begin
    cycles = 0;
    writes = 0;
    reads = 0;
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (write_enable === 1'b1) writes <= writes + 1;
    if (read_enable === 1'b1) reads <= reads + 1;
  end

  final begin
    $display("MACRO_ACCESS %s wclk %0d %0d", macro_name($sformatf("%m")), cycles, writes);
    $display("MACRO_ACCESS %s rclk %0d %0d", macro_name($sformatf("%m")), cycles, reads);
  end

endmodule

// MACRO SIDE
// Rising edges that reach the macro clock pins
module macro_clock_count_bank (
  input wire clk
);

  longint unsigned edges;

  initial edges = 0;

  always @(posedge clk) edges <= edges + 1;

  final $display("MACRO_CLOCK %s clk %0d", parent_name($sformatf("%m")), edges);

endmodule

module macro_clock_count_file (
  input wire wclk,
  input wire rclk
);

  longint unsigned write_edges;
  longint unsigned read_edges;

  initial begin
    write_edges = 0;
    read_edges = 0;
  end

  always @(posedge wclk) write_edges <= write_edges + 1;
  always @(posedge rclk) read_edges <= read_edges + 1;

  final begin
    $display("MACRO_CLOCK %s wclk %0d", parent_name($sformatf("%m")), write_edges);
    $display("MACRO_CLOCK %s rclk %0d", parent_name($sformatf("%m")), read_edges);
  end

endmodule

// RUN LENGTH
module macro_access_run (
  input logic core_clk
);

  longint unsigned cycles;

  initial cycles = 0;

  always @(posedge core_clk) cycles <= cycles + 1;

  final $display("MACRO_RUN %s %0d %0.3f", parent_name($sformatf("%m")), cycles, $realtime);

endmodule

// NAMES
// The counter's own instance is the last component of %m
function automatic string parent_name(input string path);
  for (int i = path.len() - 1; i >= 0; i--)
    if (path[i] == ".") return path.substr(0, i - 1);
  return path;
endfunction

function automatic string macro_name(input string path);
  return {parent_name(path), ".u_macro"};
endfunction

// BINDINGS
bind p2l_sram_256x64 macro_access_count_bank u_access_count (.clk(clk), .chip_enable(chip_enable));
bind p2l_sram_128x64_2p macro_access_count_file u_access_count (.clk(clk), .write_enable(write_enable),
                                                                 .read_enable(read_enable));
bind p2l_sram_64x64_2p macro_access_count_file u_access_count (.clk(clk), .write_enable(write_enable),
                                                                .read_enable(read_enable));
bind fakeram_256x64 macro_clock_count_bank u_clock_count (.clk(clk));
bind fakeregfile_128x64 macro_clock_count_file u_clock_count (.wclk(wclk), .rclk(rclk));
bind fakeregfile_64x64 macro_clock_count_file u_clock_count (.wclk(wclk), .rclk(rclk));
bind p2l_engine macro_access_run u_access_run (.core_clk(core_clk));
