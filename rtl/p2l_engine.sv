// Top level of the P2L journal merge engine.
module p2l_engine #(
  parameter int SORT_LANES = 8
) (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  // WRITE COMPLETIONS
  input  logic         fb_cmp_valid,
  output logic         fb_cmp_ready,
  input  logic [127:0] fb_cmp_data,

  // SEGMENTS OUT
  output logic         fb_seg_valid,
  input  logic         fb_seg_ready,
  output logic         fb_seg_head,
  output logic [127:0] fb_seg_data,

  // VICTIM SEGMENTS IN
  input  logic         fb_vic_valid,
  output logic         fb_vic_ready,
  input  logic         fb_vic_head,
  input  logic [127:0] fb_vic_data,

  // MAP CACHE
  output logic         mc_req_valid,
  input  logic         mc_req_ready,
  output logic [63:0]  mc_req_data,
  input  logic         mc_rsp_valid,
  output logic         mc_rsp_ready,
  input  logic [63:0]  mc_rsp_data,
  input  logic         mc_ack_valid,
  output logic         mc_ack_ready,
  input  logic [63:0]  mc_ack_data,

  // RELOCATION
  output logic         rl_valid,
  input  logic         rl_ready,
  output logic [127:0] rl_data,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // SCAN
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int OUTPUT_DEPTH = 7;

  // RESETS
  logic core_rst;
  logic apb_rst;

  p2l_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst         (core_rst)
  );

  p2l_reset_sync u_apb_reset (
    .clk         (apb_clk),
    .rst_n_async (apb_rst_n),
    .rst         (apb_rst)
  );

  // INTERNAL SIGNALS
  logic [2:0]       ctrl;                     // GC_EN, DRAIN_EN, APPEND_EN

  logic [1:0]       fill_valid;
  logic [1:0][39:0] fill_lba;
  logic [1:0][15:0] fill_seq;
  logic             retire;

  logic             stage_valid;
  logic             stage_ready;
  logic [1:0]       stage_lane_valid;
  logic [1:0][63:0] stage_record;
  logic [1:0][3:0]  stage_zone;
  logic [1:0]       stage_close;

  logic [1:0]       run_read_enable;
  logic [1:0][6:0]  run_read_address;
  logic [1:0][63:0] run_read_data;
  logic [1:0]       run_start;
  logic [1:0][7:0]  run_count;
  logic [1:0][24:0] run_segment;
  logic [1:0][7:0]  run_written;
  logic [1:0][p2l_pkg::SEGMENT_RECORDS/SORT_LANES-1:0] run_read;
  logic [1:0]       run_open;
  logic [1:0][$clog2(p2l_pkg::SEGMENT_RECORDS/SORT_LANES)-1:0] run_place;

  logic             merge_valid;
  logic             merge_ready;
  logic [63:0]      merge_word;
  logic             merge_parity;
  logic [24:0]      merge_segment;
  logic [7:0]       merge_count;
  logic             merge_first;
  logic             merge_last;

  logic             query_valid;
  logic [39:0]      query_lba;
  logic [15:0]      query_seq;
  logic             query_hit;

  logic             emit_valid;
  logic             emit_stale;
  logic [113:0]     emit_word;
  logic             emit_credit;
  logic             queue_waiting;

  logic [1:0]       count_appended;
  logic             count_drained;
  logic [1:0]       count_victim;
  logic             count_relocated;
  logic             count_map_miss;
  logic             count_hazard_hit;
  logic             count_crc_error;
  logic             count_unmatched_ack;
  logic             count_unexpected_tag;
  logic             count_bad_frame;

  // JOURNAL PATH
  p2l_append u_append (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .fb_cmp_valid     (fb_cmp_valid),
    .fb_cmp_ready     (fb_cmp_ready),
    .fb_cmp_data      (fb_cmp_data),
    .fill_valid       (fill_valid),
    .fill_lba         (fill_lba),
    .fill_seq         (fill_seq),
    .retire           (retire),
    .enable           (ctrl[0]),
    .stage_valid      (stage_valid),
    .stage_ready      (stage_ready),
    .stage_lane_valid (stage_lane_valid),
    .stage_record     (stage_record),
    .stage_zone       (stage_zone),
    .stage_close      (stage_close),
    .count_appended   (count_appended)
  );

  p2l_staging u_staging (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .stage_valid      (stage_valid),
    .stage_ready      (stage_ready),
    .stage_lane_valid (stage_lane_valid),
    .stage_record     (stage_record),
    .stage_zone       (stage_zone),
    .stage_close      (stage_close),
    .fb_seg_valid     (fb_seg_valid),
    .fb_seg_ready     (fb_seg_ready),
    .fb_seg_head      (fb_seg_head),
    .fb_seg_data      (fb_seg_data),
    .enable           (ctrl[1]),
    .count_drained    (count_drained)
  );

  // SORT PATH
  p2l_sorter #(
    .SORT_LANES (SORT_LANES)
  ) u_sorter (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .fb_vic_valid     (fb_vic_valid),
    .fb_vic_ready     (fb_vic_ready),
    .fb_vic_head      (fb_vic_head),
    .fb_vic_data      (fb_vic_data),
    .enable           (ctrl[2]),
    .run_read_enable  (run_read_enable),
    .run_read_address (run_read_address),
    .run_read_data    (run_read_data),
    .run_start        (run_start),
    .run_count        (run_count),
    .run_segment      (run_segment),
    .run_written      (run_written),
    .run_place         (run_place),
    .run_open         (run_open),
    .run_read         (run_read),
    .count_victim     (count_victim),
    .count_crc_error  (count_crc_error),
    .count_bad_frame  (count_bad_frame)
  );

  p2l_merge #(
    .SORT_LANES (SORT_LANES)
  ) u_merge (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .run_read_enable  (run_read_enable),
    .run_read_address (run_read_address),
    .run_read_data    (run_read_data),
    .run_start        (run_start),
    .run_count        (run_count),
    .run_segment      (run_segment),
    .run_written      (run_written),
    .run_place         (run_place),
    .run_open         (run_open),
    .run_read         (run_read),
    .out_valid        (merge_valid),
    .out_ready        (merge_ready),
    .out_word         (merge_word),
    .out_parity       (merge_parity),
    .out_segment      (merge_segment),
    .out_count        (merge_count),
    .out_first        (merge_first),
    .out_last         (merge_last)
  );

  // VALIDITY PATH
  p2l_validity #(
    .OUTPUT_CAPACITY (OUTPUT_DEPTH + 1)
  ) u_validity (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .scan_en              (scan_en),
    .in_valid             (merge_valid),
    .in_ready             (merge_ready),
    .in_word              (merge_word),
    .in_parity            (merge_parity),
    .in_segment           (merge_segment),
    .in_count             (merge_count),
    .in_first             (merge_first),
    .in_last              (merge_last),
    .mc_req_valid         (mc_req_valid),
    .mc_req_ready         (mc_req_ready),
    .mc_req_data          (mc_req_data),
    .mc_rsp_valid         (mc_rsp_valid),
    .mc_rsp_ready         (mc_rsp_ready),
    .mc_rsp_data          (mc_rsp_data),
    .query_valid          (query_valid),
    .query_lba            (query_lba),
    .query_seq            (query_seq),
    .query_hit            (query_hit),
    .emit_valid           (emit_valid),
    .emit_stale           (emit_stale),
    .emit_word            (emit_word),
    .emit_credit          (emit_credit),
    .queue_waiting        (queue_waiting),
    .count_relocated      (count_relocated),
    .count_map_miss       (count_map_miss),
    .count_hazard_hit     (count_hazard_hit),
    .count_unexpected_tag (count_unexpected_tag)
  );

  p2l_hazard u_hazard (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .fill_valid          (fill_valid),
    .fill_lba            (fill_lba),
    .fill_seq            (fill_seq),
    .retire              (retire),
    .mc_ack_valid        (mc_ack_valid),
    .mc_ack_ready        (mc_ack_ready),
    .mc_ack_data         (mc_ack_data),
    .query_valid         (query_valid),
    .query_lba           (query_lba),
    .query_seq           (query_seq),
    .query_hit           (query_hit),
    .count_unmatched_ack (count_unmatched_ack)
  );

  p2l_output #(
    .DEPTH (OUTPUT_DEPTH)
  ) u_output (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .emit_valid  (emit_valid),
    .emit_stale  (emit_stale),
    .emit_word   (emit_word),
    .emit_credit (emit_credit),
    .queue_waiting (queue_waiting),
    .rl_valid    (rl_valid),
    .rl_ready    (rl_ready),
    .rl_data     (rl_data)
  );

  // REGISTER SLICE
  p2l_apb u_apb (
    .core_clk             (core_clk),
    .core_rst             (core_rst),
    .apb_clk              (apb_clk),
    .apb_rst              (apb_rst),
    .scan_en              (scan_en),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .ctrl                 (ctrl),
    .count_appended       (count_appended),
    .count_drained        (count_drained),
    .count_victim         (count_victim),
    .count_relocated      (count_relocated),
    .count_map_miss       (count_map_miss),
    .count_hazard_hit     (count_hazard_hit),
    .count_crc_error      (count_crc_error),
    .count_unmatched_ack  (count_unmatched_ack),
    .count_unexpected_tag (count_unexpected_tag),
    .count_bad_frame      (count_bad_frame)
  );

  // SCAN
  // Chains are stitched in layout, so scan_in stays unread here
  assign scan_out = '0;

endmodule
