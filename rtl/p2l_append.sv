// Journal append port with CRC generation, hazard credits and fill, and a skid buffer to staging.
module p2l_append
  import p2l_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  input  logic                           fb_cmp_valid,
  output logic                           fb_cmp_ready,
  input  logic [127:0]                   fb_cmp_data,

  output logic [1:0]                     fill_valid,
  output logic [1:0][LBA_BITS-1:0]       fill_lba,
  output logic [1:0][SEQ_BITS-1:0]       fill_seq,
  input  logic                           retire,

  input  logic                           enable,

  output logic                           stage_valid,
  input  logic                           stage_ready,
  output logic [1:0]                     stage_lane_valid,
  output logic [1:0][63:0]               stage_record,
  output logic [1:0][ZONE_BITS-1:0]      stage_zone,
  output logic [1:0]                     stage_close,

  output logic [1:0]                     count_appended
);

  localparam int BEAT_BITS = 2 + 2 * 64 + 2 * ZONE_BITS + 2;

  // PORT FLOPS
  logic         port_valid;
  logic         port_ready;   // fb_cmp_ready in the same cycle
  logic [127:0] port_data;
  logic         enable_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
      enable_q <= 1'b0;
    end else begin
      port_valid <= fb_cmp_valid;
      port_ready <= fb_cmp_ready;
      enable_q <= enable;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= fb_cmp_data;
  end

  // LANE DECODE AND CRC
  logic                     accepted;
  logic [1:0]               lane_valid;
  logic [1:0]               lane_count;
  logic [1:0][63:0]         lane_record;
  logic [1:0][ZONE_BITS-1:0] lane_zone;
  logic [1:0]               lane_close;

  assign accepted = port_valid && port_ready;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_valid[lane] = accepted && port_data[64 * lane + 60];
      lane_zone[lane] = port_data[64 * lane + 56 +: ZONE_BITS];
      lane_close[lane] = port_data[64 * lane + 61];
      lane_record[lane][55:0] = port_data[64 * lane +: 56];
      lane_record[lane][63:56] = crc8(port_data[64 * lane +: 56]);
    end
  end

  assign lane_count = {1'b0, lane_valid[0]} + {1'b0, lane_valid[1]};

  // HAZARD FILL
  // The fill flops load every cycle and are qualified by fill_valid.
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= '0;
      count_appended <= '0;
    end else begin
      fill_valid <= lane_valid;
      count_appended <= lane_count;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      fill_lba[lane] <= port_data[64 * lane +: LBA_BITS];
      fill_seq[lane] <= port_data[64 * lane + SEQ_LSB +: SEQ_BITS];
    end
  end

  // SKID BUFFER
  // The stage output register and two skid entries hold the beats in flight. Beats with no
  // valid lane are dropped here.
  logic [BEAT_BITS-1:0]       port_beat;
  logic [1:0][BEAT_BITS-1:0]  skid_beat;
  logic [1:0]                 skid_count;
  logic                       skid_read;
  logic                       skid_write;
  logic                       incoming;
  logic                       advance;
  logic                       bypass;
  logic                       pop;
  logic                       push;
  logic                       stage_load;
  logic [1:0]                 skid_count_next;
  logic                       stage_valid_next;
  logic [2:0]                 held_next;

  assign port_beat = {lane_valid, lane_record, lane_zone, lane_close};
  assign incoming = |lane_valid;
  assign advance = !stage_valid || stage_ready;
  assign pop = advance && (skid_count != 2'd0);
  assign bypass = advance && (skid_count == 2'd0) && incoming;
  assign push = incoming && !bypass;
  assign stage_load = pop || bypass;
  assign skid_count_next = skid_count + {1'b0, push} - {1'b0, pop};
  assign stage_valid_next = stage_load || (stage_valid && !stage_ready);
  assign held_next = {1'b0, skid_count_next} + {2'b0, stage_valid_next};

  logic [1:0] skid_clock;

  for (genvar entry = 0; entry < 2; entry++) begin : gen_skid
    p2l_clock_gate u_cg (
      .clk        (clk),
      .enable     (push && (skid_write == 1'(entry))),
      .test_enable(scan_en),
      .gated_clk  (skid_clock[entry])
    );

    logic [BEAT_BITS-1:0] beat;

    always_ff @(posedge skid_clock[entry]) begin
      beat <= port_beat;
    end

    assign skid_beat[entry] = beat;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= '0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      stage_valid <= stage_valid_next;
      if (push) begin
        skid_write <= !skid_write;
      end
      if (pop) begin
        skid_read <= !skid_read;
      end
    end
  end

  // STAGE OUTPUT REGISTER
  logic                 stage_clock;
  logic [BEAT_BITS-1:0] stage_beat_next;

  assign stage_beat_next = pop ? skid_beat[skid_read] : port_beat;

  p2l_clock_gate u_stage_cg (
    .clk        (clk),
    .enable     (stage_load),
    .test_enable(scan_en),
    .gated_clk  (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    {stage_lane_valid, stage_record, stage_zone, stage_close} <= stage_beat_next;
  end

  // HAZARD CREDITS
  // Ready is decided a cycle ahead, so a beat possibly accepted in this cycle is charged two
  // credits and one skid place before the next ready is granted.
  logic [5:0] credits;
  logic [5:0] credits_next;
  logic       credit_ok;
  logic       room_ok;

  // The retirement pulse is used as it arrives, because every cycle in this loop costs
  // four cycles a segment at the acknowledgment latency of the full-rate workload
  assign credits_next = credits - {4'd0, lane_count} + {5'd0, retire};
  assign credit_ok = fb_cmp_ready ? (credits_next >= 6'd4) : (credits_next >= 6'd2);
  assign room_ok = (held_next + {2'b0, fb_cmp_ready}) <= 3'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 6'(HAZARD_ENTRIES);
      fb_cmp_ready <= 1'b0;
    end else begin
      credits <= credits_next;
      fb_cmp_ready <= enable_q && credit_ok && room_ok;
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (rst !== 1'b0) credits <= 6'(HAZARD_ENTRIES));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) {4'd0, lane_count} <= credits);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(push && skid_count == 2'd2 && !pop));

endmodule
