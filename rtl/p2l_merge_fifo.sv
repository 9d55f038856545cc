// Shift-register FIFO whose head is always entry 0.
module p2l_merge_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 2
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              push,
  input  logic [WIDTH-1:0]  push_data,
  input  logic              pop,
  output logic              head_valid,
  output logic [WIDTH-1:0]  head_data,
  output logic              room
);

  logic [DEPTH:0]                  filled;
  logic [DEPTH-1:0][WIDTH-1:0]     entry;
  logic [DEPTH-1:0]                fill;
  logic [DEPTH-1:0]                shift;

  assign filled[DEPTH] = 1'b0;

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic              below;
    logic              gated_clk;
    logic              filled_q;
    logic [WIDTH-1:0]  entry_q;

    if (i == 0) begin : g_first
      assign below = 1'b1;
    end else begin : g_next
      assign below = filled[i-1];
    end

    assign shift[i] = pop && filled[i+1];
    assign fill[i] = push && (pop ? (filled[i] && !filled[i+1]) : (!filled[i] && below));

    always_ff @(posedge clk) begin
      if (rst) begin
        filled_q <= 1'b0;
      end else if (pop) begin
        filled_q <= filled[i+1] || fill[i];
      end else begin
        filled_q <= filled[i] || fill[i];
      end
    end

    p2l_clock_gate u_gate (
      .clk         (clk),
      .enable      (shift[i] || fill[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    if (i == DEPTH - 1) begin : g_top
      always_ff @(posedge gated_clk) begin
        entry_q <= push_data;
      end
    end else begin : g_inner
      always_ff @(posedge gated_clk) begin
        entry_q <= shift[i] ? entry[i+1] : push_data;
      end
    end

    assign filled[i] = filled_q;
    assign entry[i] = entry_q;
  end

  assign head_valid = filled[0];
  assign head_data = entry[0];
  assign room = !filled[DEPTH-1];

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (rst !== 1'b0) pop |-> filled[0]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) push && !pop |-> !filled[DEPTH-1]);

endmodule
