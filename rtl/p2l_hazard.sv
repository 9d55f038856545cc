// Holds the writes not yet acknowledged by the map and matches lookups against them.
module p2l_hazard (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // APPEND
  input  logic [1:0]       fill_valid,
  input  logic [1:0][39:0] fill_lba,
  input  logic [1:0][15:0] fill_seq,
  output logic             retire,

  // MAP CACHE ACKNOWLEDGMENTS
  input  logic             mc_ack_valid,
  output logic             mc_ack_ready,
  input  logic [63:0]      mc_ack_data,

  // VALIDITY CHECK
  input  logic             query_valid,
  input  logic [39:0]      query_lba,
  input  logic [15:0]      query_seq,
  output logic             query_hit,

  // COUNTER EVENTS
  output logic             count_unmatched_ack
);

  localparam int ENTRIES = p2l_pkg::HAZARD_ENTRIES;

  logic [ENTRIES-1:0] entry_valid;
  logic [39:0]        entry_lba [ENTRIES];
  logic [15:0]        entry_seq [ENTRIES];

  // FREE ENTRY PICK

  // Lane 0 takes the lowest free entry and lane 1 the highest, so both picks are
  // independent prefix trees. Append credits guarantee two free entries for two fills.
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] free_below;
  logic [ENTRIES-1:0] free_above;
  logic [ENTRIES-1:0] lowest_free;
  logic [ENTRIES-1:0] highest_free;
  logic [ENTRIES-1:0] lane0_write;
  logic [ENTRIES-1:0] lane1_write;
  logic [ENTRIES-1:0] entry_write;

  assign free = ~entry_valid;

  // prefix OR from each end
  always_comb begin
    free_below = free;
    free_above = free;
    for (int step = 1; step < ENTRIES; step = step * 2) begin
      free_below = free_below | (free_below << step);
      free_above = free_above | (free_above >> step);
    end
  end

  assign lowest_free = free & ~(free_below << 1);
  assign highest_free = free & ~(free_above >> 1);

  assign lane0_write = fill_valid[0] ? lowest_free : '0;
  assign lane1_write = !fill_valid[1] ? '0 : fill_valid[0] ? highest_free : lowest_free;
  assign entry_write = lane0_write | lane1_write;

  // ENTRY STORAGE

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        gated_clk;
    logic [39:0] lba;
    logic [15:0] seq;

    p2l_clock_gate u_cg (
      .clk(clk),
      .enable(entry_write[i]),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      lba <= lane0_write[i] ? fill_lba[0] : fill_lba[1];
      seq <= lane0_write[i] ? fill_seq[0] : fill_seq[1];
    end

    assign entry_lba[i] = lba;
    assign entry_seq[i] = seq;
  end

  // ACKNOWLEDGMENT PORT

  logic        ack_valid;
  logic [39:0] ack_lba;
  logic [15:0] ack_seq;

  always_ff @(posedge clk) begin
    if (rst) begin
      mc_ack_ready <= 1'b0;
      ack_valid <= 1'b0;
    end else begin
      mc_ack_ready <= 1'b1;
      ack_valid <= mc_ack_valid & mc_ack_ready;
    end
  end

  always_ff @(posedge clk) begin
    ack_lba <= mc_ack_data[39:0];
    ack_seq <= mc_ack_data[55:40];
  end

  // ACKNOWLEDGMENT MATCH

  // The retirement pulse leaves in the cycle after the port flop, to return the credit
  // early, but the entry itself is cleared one cycle later. A response accepted one cycle
  // before the acknowledgment is queried then, and must still see the pending write.
  logic [ENTRIES-1:0] clear_pending;
  logic [ENTRIES-1:0] ack_match;
  logic [ENTRIES-1:0] match_below;
  logic [ENTRIES-1:0] retire_pick;
  logic [ENTRIES-1:0] entry_clear;
  logic               ack_found;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_ack_match
    assign ack_match[i] = entry_valid[i] & !clear_pending[i] & (entry_lba[i] == ack_lba) & (entry_seq[i] == ack_seq);
  end

  always_comb begin
    match_below = ack_match;
    for (int step = 1; step < ENTRIES; step = step * 2) begin
      match_below = match_below | (match_below << step);
    end
  end

  assign retire_pick = ack_match & ~(match_below << 1);
  assign ack_found = |ack_match;
  assign entry_clear = ack_valid ? retire_pick : '0;
  assign retire = ack_valid & ack_found;

  // RETIREMENT

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      clear_pending <= '0;
      count_unmatched_ack <= 1'b0;
    end else begin
      entry_valid <= (entry_valid & ~clear_pending) | entry_write;
      clear_pending <= entry_clear;
      count_unmatched_ack <= ack_valid & !ack_found;
    end
  end

  // QUERY

  logic [ENTRIES-1:0] lba_equal;
  logic [ENTRIES-1:0] entry_newer;
  logic [ENTRIES-1:0] query_match;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_query
    assign lba_equal[i] = entry_lba[i] == query_lba;
    assign entry_newer[i] = p2l_pkg::seq_newer(entry_seq[i], query_seq);
    assign query_match[i] = entry_valid[i] & lba_equal[i] & entry_newer[i];
  end

  assign query_hit = query_valid & (|query_match);

  // ASSERTIONS

  a_fill_room : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (fill_valid == 2'b00) || (free != '0));
  a_two_fill_room : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (fill_valid != 2'b11) || (lowest_free != highest_free));
  a_fill_not_retire : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (entry_write & clear_pending) == '0);

endmodule
