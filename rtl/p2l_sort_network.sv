// Pipelined Batcher odd-even merge sort of one group of run-buffer words.
module p2l_sort_network #(
  parameter int LANES = 8,
  parameter int SIDE_BITS = 1
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        advance,
  input  logic                        in_valid,
  input  logic [LANES-1:0][63:0]      in_word,
  input  logic [SIDE_BITS-1:0]        in_side,
  output logic                        out_valid,
  output logic [LANES-1:0][63:0]      out_word,
  output logic [SIDE_BITS-1:0]        out_side
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int LAYERS = LANE_BITS * (LANE_BITS + 1) / 2;

  // Lane compared with `lane` in comparator layer `layer`, or `lane` itself
  function automatic int partner(input int layer, input int lane);
    int index;
    int result;
    index = 0;
    result = lane;
    for (int p = 1; p < LANES; p = p * 2) begin
      for (int k = p; k >= 1; k = k / 2) begin
        if (index == layer) begin
          for (int j = k % p; j + k < LANES; j = j + 2 * k) begin
            for (int i = 0; i < k; i++) begin
              if ((i + j + k < LANES) && ((i + j) / (2 * p) == (i + j + k) / (2 * p))) begin
                if (lane == i + j) begin
                  result = i + j + k;
                end
                if (lane == i + j + k) begin
                  result = i + j;
                end
              end
            end
          end
        end
        index++;
      end
    end
    return result;
  endfunction

  // Key {LBA, slot} of a run-buffer word
  function automatic logic [46:0] key(input logic [63:0] word);
    return {word[39:0], word[62:56]};
  endfunction

  logic [LAYERS:0]               stage_valid;
  logic [LANES-1:0][63:0]        stage_word [LAYERS+1];
  logic [SIDE_BITS-1:0]          stage_side [LAYERS+1];

  assign stage_valid[0] = in_valid;
  assign stage_word[0] = in_word;
  assign stage_side[0] = in_side;

  // COMPARATOR LAYERS
  for (genvar s = 0; s < LAYERS; s++) begin : g_layer
    logic [LANES-1:0]           swap;
    logic [LANES-1:0][63:0]     sorted;
    logic                       gated_clk;
    logic                       valid_q;
    logic [LANES-1:0][63:0]     word_q;
    logic [SIDE_BITS-1:0]       side_q;

    for (genvar x = 0; x < LANES; x++) begin : g_lane
      localparam int OTHER = partner(s, x);

      if (OTHER > x) begin : g_low
        assign swap[x] = key(stage_word[s][x]) > key(stage_word[s][OTHER]);
        assign sorted[x] = swap[x] ? stage_word[s][OTHER] : stage_word[s][x];
      end else if (OTHER < x) begin : g_high
        assign swap[x] = 1'b0;
        assign sorted[x] = swap[OTHER] ? stage_word[s][OTHER] : stage_word[s][x];
      end else begin : g_pass
        assign swap[x] = 1'b0;
        assign sorted[x] = stage_word[s][x];
      end
    end

    // stage registers
    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q <= 1'b0;
      end else if (advance) begin
        valid_q <= stage_valid[s];
      end
    end

    p2l_clock_gate u_gate (
      .clk         (clk),
      .enable      (advance && stage_valid[s]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word_q <= sorted;
      side_q <= stage_side[s];
    end

    assign stage_valid[s+1] = valid_q;
    assign stage_word[s+1] = word_q;
    assign stage_side[s+1] = side_q;
  end

  assign out_valid = stage_valid[LAYERS];
  assign out_word = stage_word[LAYERS];
  assign out_side = stage_side[LAYERS];

endmodule
