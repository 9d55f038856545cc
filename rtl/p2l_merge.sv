// Merge tree that streams each sorted segment from the run buffers in key order.
module p2l_merge
  import p2l_pkg::*;
#(
  parameter int SORT_LANES = 8,
  parameter int QUEUE_DEPTH = 4,
  parameter int START_MARGIN = 6
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  output logic [1:0]               run_read_enable,
  output logic [1:0][6:0]          run_read_address,
  input  logic [1:0][63:0]         run_read_data,
  input  logic [1:0]               run_start,
  input  logic [1:0][7:0]          run_count,
  input  logic [1:0][24:0]         run_segment,
  input  logic [1:0][7:0]          run_written,
  input  logic [1:0][$clog2(SEGMENT_RECORDS/SORT_LANES)-1:0] run_place,
  output logic [1:0]               run_open,
  output logic [1:0][SEGMENT_RECORDS/SORT_LANES-1:0] run_read,
  output logic                     out_valid,
  input  logic                     out_ready,
  output logic [63:0]              out_word,
  output logic                     out_parity,
  output logic [24:0]              out_segment,
  output logic [7:0]               out_count,
  output logic                     out_first,
  output logic                     out_last
);

  localparam int WAYS = SEGMENT_RECORDS / SORT_LANES;
  localparam int WAY_BITS = $clog2(WAYS);
  localparam int LANE_BITS = $clog2(SORT_LANES);
  localparam int RESERVE_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int NODE_DEPTH = 2;
  localparam int INFO_DEPTH = 4;
  localparam int TOKEN_BITS = 65 + WAY_BITS;
  localparam int LANE_WORD_BITS = 65;
  localparam int INFO_BITS = 1 + SEGMENT_BITS + 8;
  localparam int OUT_BITS = 2 + INFO_BITS + 64;

  // Leftmost leaf under heap node `node`
  function automatic int first_leaf(input int node);
    int index;
    index = node;
    while (index < WAYS) begin
      index = index * 2;
    end
    return index - WAYS;
  endfunction

  // INPUT REGISTERS
  logic [1:0]                      start_q;
  logic [1:0][7:0]                 count_q;
  logic [1:0][SEGMENT_BITS-1:0]    segment_q;
  logic [1:0][7:0]                 written_q;
  logic [1:0][7:0]                 written_d;
  logic [1:0][WAY_BITS-1:0]        place_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_q <= '0;
      count_q <= '0;
      segment_q <= '0;
      written_q <= '0;
      written_d <= '0;
      place_q <= '0;
    end else begin
      start_q <= run_start;
      count_q <= run_count;
      segment_q <= run_segment;
      written_q <= run_written;
      written_d <= written_q;
      place_q <= run_place;
    end
  end

  // BUFFER STATE
  // Segment n lives in buffer n mod 2 with phase n / 2 mod 2. Each buffer keeps the state of two
  // segments, one a phase: the segment being read and the one the sorter writes after it into the
  // places of runs already read.
  logic [1:0][1:0]                 seg_loaded;
  logic [1:0][1:0][WAY_BITS-1:0]   seg_last_run;
  logic [1:0][1:0][LANE_BITS-1:0]  seg_last_word;
  logic [1:0][1:0][WAYS-1:0]       seg_done;
  logic [1:0][1:0][WAYS-1:0]       seg_done_set;
  logic [1:0]                      newest;
  logic [1:0]                      next_tag;
  logic [3:0][WAY_BITS-1:0]        tag_runs;
  logic                            info_spare;

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_loaded <= '0;
      seg_last_run <= '0;
      seg_last_word <= '0;
      seg_done <= '0;
      newest <= 2'b11;
      next_tag <= '0;
      tag_runs <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        for (int p = 0; p < 2; p++) begin
          if (start_q[b] && (newest[b] != 1'(p))) begin
            seg_loaded[b][p] <= 1'b1;
            seg_last_run[b][p] <= WAY_BITS'((count_q[b] - 8'd1) >> LANE_BITS);
            seg_last_word[b][p] <= LANE_BITS'(count_q[b] - 8'd1);
            seg_done[b][p] <= '0;
          end else begin
            if (&(seg_done[b][p] | seg_done_set[b][p])) begin
              seg_loaded[b][p] <= 1'b0;
            end
            seg_done[b][p] <= seg_done[b][p] | seg_done_set[b][p];
          end
        end
        if (start_q[b]) begin
          newest[b] <= !newest[b];
          tag_runs[next_tag] <= WAY_BITS'((count_q[b] - 8'd1) >> LANE_BITS);
        end
      end
      if (|start_q) begin
        next_tag <= next_tag + 2'd1;
      end
    end
  end

  // A segment opens a buffer once the segment two back in it is read and two places of the segment
  // information queue are free
  for (genvar b = 0; b < 2; b++) begin : g_open
    assign run_open[b] = !seg_loaded[b][!newest[b]] && info_spare;
  end

  // RUN PLACES
  // The sorter puts each run in a free place of its buffer (eight words) and sends the place with the
  // run's first word. The place is kept for each run of the two segments of a buffer, and a lane reads
  // a word a cycle after the word count shows it, once its place is kept.
  logic [1:0][1:0][WAYS-1:0][WAY_BITS-1:0] place_of;

  always_ff @(posedge clk) begin
    if (rst) begin
      place_of <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if ((written_q[b] != '0) && (LANE_BITS'(written_q[b] - 8'd1) == '0)) begin
          place_of[b][start_q[b] ? !newest[b] : newest[b]][WAY_BITS'((written_q[b] - 8'd1) >> LANE_BITS)] <= place_q[b];
        end
      end
    end
  end

  // LANE READ POINTERS
  // Leaf j has one lane a run buffer. Lane b reads run j of the segment in buffer b, word by word, into
  // its own queue, and then waits for the segment two ahead, which the next phase of buffer b holds. The
  // next segment's lane so fills while the current one drains from the other buffer.
  logic [1:0][WAYS-1:0]                     lane_request;
  logic [1:0][WAYS-1:0]                     lane_grant;
  logic [1:0][WAYS-1:0]                     lane_at_last;
  logic [1:0][WAYS-1:0][LANE_BITS-1:0]      lane_offset;
  logic [1:0][WAYS-1:0][RESERVE_BITS-1:0]   lane_reserved;
  logic [1:0][WAYS-1:0]                     lane_taken;
  logic [1:0][WAYS-1:0]                     lane_phase;

  for (genvar b = 0; b < 2; b++) begin : g_lane_pointer
    for (genvar j = 0; j < WAYS; j++) begin : g_leaf
      logic                    phase;
      logic                    here;
      logic                    active;
      logic [LANE_BITS-1:0]    final_word;
      logic [RESERVE_BITS-1:0] reserved;

      if (j == 0) begin : g_first
        assign active = 1'b1;
      end else begin : g_next
        assign active = seg_last_run[b][phase] >= WAY_BITS'(j);
      end

      // A lane that skips a segment comes back to the phase of the one it has read, which may still be
      // loaded for other lanes: its own done mark keeps it from reading that segment again
      assign here = seg_loaded[b][phase] && !seg_done[b][phase][j];
      assign final_word = (WAY_BITS'(j) == seg_last_run[b][phase]) ? seg_last_word[b][phase] : LANE_BITS'(SORT_LANES - 1);
      assign lane_at_last[b][j] = lane_offset[b][j] == final_word;
      assign lane_reserved[b][j] = reserved;
      // The segment opened last in a buffer may still be being written, the one before it is whole
      assign lane_request[b][j] = here && active && (reserved < RESERVE_BITS'(QUEUE_DEPTH))
                                  && ((phase != newest[b]) || (written_d[b] > {1'b0, WAY_BITS'(j), lane_offset[b][j]}));
      assign lane_phase[b][j] = phase;
      for (genvar p = 0; p < 2; p++) begin : g_done
        assign seg_done_set[b][p][j] = (phase == 1'(p)) && here && ((lane_grant[b][j] && lane_at_last[b][j]) || !active);
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          phase <= 1'b0;
          lane_offset[b][j] <= '0;
          reserved <= '0;
        end else begin
          if (lane_grant[b][j] && lane_at_last[b][j]) begin
            lane_offset[b][j] <= '0;
            phase <= !phase;
          end else if (lane_grant[b][j]) begin
            lane_offset[b][j] <= lane_offset[b][j] + LANE_BITS'(1);
          end else if (here && !active) begin
            phase <= !phase;
          end
          reserved <= reserved + RESERVE_BITS'(lane_grant[b][j]) - RESERVE_BITS'(lane_taken[b][j]);
        end
      end
    end
  end

  // READ PORTS
  // Each port reads for the lane holding the fewest words, then for the highest leaf, whose run is
  // written last. The address is decided in the cycle of the request: a word taken from a lane is
  // replaced three cycles later, so a queue of four words keeps one word a cycle flowing from one lane
  // with one read a run lost to other lanes.
  logic [1:0]                      data_valid;
  logic [1:0][WAY_BITS-1:0]        data_leaf;
  logic [1:0]                      data_last;

  for (genvar b = 0; b < 2; b++) begin : g_port
    logic [WAYS-1:0]       class_candidate;
    logic [WAYS-1:0]       reversed_candidate;
    logic [WAYS-1:0]       reversed_grant;
    logic [6:0]            address;
    logic [WAY_BITS-1:0]   index;
    logic                  last;

    always_comb begin
      class_candidate = lane_request[b];
      for (int level = QUEUE_DEPTH - 1; level >= 0; level--) begin
        logic [WAYS-1:0] at_level;
        for (int j = 0; j < WAYS; j++) begin
          at_level[j] = lane_request[b][j] && (lane_reserved[b][j] == RESERVE_BITS'(level));
        end
        if (|at_level) begin
          class_candidate = at_level;
        end
      end
    end

    assign reversed_candidate = {<<{class_candidate}};
    assign reversed_grant = reversed_candidate & (~reversed_candidate + WAYS'(1));
    assign lane_grant[b] = {<<{reversed_grant}};

    always_comb begin
      address = '0;
      index = '0;
      last = 1'b0;
      for (int j = 0; j < WAYS; j++) begin
        if (lane_grant[b][j]) begin
          address = address | {place_of[b][lane_phase[b][j]][j], lane_offset[b][j]};
          index = index | WAY_BITS'(j);
          last = last | lane_at_last[b][j];
        end
      end
    end

    assign run_read_enable[b] = |lane_request[b];
    assign run_read_address[b] = address;

    // The read of a run's last word frees its place for the sorter
    always_ff @(posedge clk) begin
      if (rst) begin
        data_valid[b] <= 1'b0;
        run_read[b] <= '0;
      end else begin
        data_valid[b] <= run_read_enable[b];
        run_read[b] <= (|lane_grant[b]) && last ? (WAYS'(1) << address[6:LANE_BITS]) : '0;
      end
    end

    always_ff @(posedge clk) begin
      data_leaf[b] <= index;
      data_last[b] <= last;
    end
  end

  // LEAVES
  // Heap order: node 1 is the root, node n feeds from 2n and 2n+1, and leaf j sits at WAYS + j
  logic [2*WAYS-1:2]               queue_valid;
  logic [TOKEN_BITS-1:0]           queue_token [2*WAYS-1:2];
  logic [2*WAYS-1:2]               queue_pop;
  logic [WAYS-1:1]                 node_push;
  logic [TOKEN_BITS-1:0]           node_token [WAYS-1:1];
  logic [WAYS-1:1]                 node_room;
  logic                            out_room;

  for (genvar j = 0; j < WAYS; j++) begin : g_leaf
    logic [1:0]                    lane_valid;
    logic [1:0][LANE_WORD_BITS-1:0] lane_token;
    logic [1:0]                    lane_room;
    logic [1:0]                    sending;
    logic                          started;
    logic                          active;

    for (genvar b = 0; b < 2; b++) begin : g_lane
      logic push;

      assign push = data_valid[b] && (data_leaf[b] == WAY_BITS'(j));

      p2l_merge_fifo #(
        .WIDTH (LANE_WORD_BITS),
        .DEPTH (QUEUE_DEPTH)
      ) u_queue (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .push       (push),
        .push_data  ({data_last[b], run_read_data[b]}),
        .pop        (lane_taken[b][j]),
        .head_valid (lane_valid[b]),
        .head_data  (lane_token[b]),
        .room       (lane_room[b])
      );

      assign lane_taken[b][j] = queue_pop[WAYS+j] && (sending[0] == 1'(b));

      a_lane_room : assert property (@(posedge clk) disable iff (rst !== 1'b0) push |-> lane_room[b] || lane_taken[b][j]);
    end

    // The leaf sends segment by segment: `sending` is the tag of its next segment, skipped where the
    // segment has no run j. Tag t is reused four segments later, and at most three are open.
    if (j == 0) begin : g_first
      assign active = 1'b1;
    end else begin : g_next
      assign active = tag_runs[sending] >= WAY_BITS'(j);
    end

    assign started = sending != next_tag;

    always_ff @(posedge clk) begin
      if (rst) begin
        sending <= '0;
      end else if ((queue_pop[WAYS+j] && queue_token[WAYS+j][64]) || (started && !active)) begin
        sending <= sending + 2'd1;
      end
    end

    assign queue_valid[WAYS+j] = started && active && lane_valid[sending[0]];
    // A token carries its run's last flag and its segment's last run index, kept by segment tag
    assign queue_token[WAYS+j] = {tag_runs[sending], lane_token[sending[0]]};

    a_pop_valid : assert property (@(posedge clk) disable iff (rst !== 1'b0) queue_pop[WAYS+j] |-> queue_valid[WAYS+j]);
  end

  // TREE
  for (genvar c = 2; c < WAYS; c++) begin : g_node_queue
    logic room;

    assign node_room[c] = room;

    p2l_merge_fifo #(
      .WIDTH (TOKEN_BITS),
      .DEPTH (NODE_DEPTH)
    ) u_queue (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .push       (node_push[c]),
      .push_data  (node_token[c]),
      .pop        (queue_pop[c]),
      .head_valid (queue_valid[c]),
      .head_data  (queue_token[c]),
      .room       (room)
    );
  end

  // START HOLD
  // A segment's first word leaves the root no earlier than its record count plus START_MARGIN cycles
  // after its run_start is seen, once the sorter has written it all, so that the start-up delay of a
  // full segment is the same for every segment (specification, Steady state)
  logic                    first_pending;
  logic [INFO_BITS-1:0]    info_head;
  logic [3:0][7:0]         start_age;
  logic [1:0]              out_tag;
  logic                    hold_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_age <= '0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        if ((|start_q) && (next_tag == 2'(t))) begin
          start_age[t] <= '0;
        end else if (start_age[t] != 8'hff) begin
          start_age[t] <= start_age[t] + 8'd1;
        end
      end
    end
  end

  assign hold_open = !first_pending || ({1'b0, start_age[out_tag]} >= ({1'b0, info_head[7:0]} + 9'(START_MARGIN)));
  assign node_room[1] = out_room && hold_open;

  for (genvar n = 1; n < WAYS; n++) begin : g_node
    p2l_merge_node #(
      .WAY_BITS    (WAY_BITS),
      .RIGHT_FIRST (first_leaf(2 * n + 1))
    ) u_node (
      .clk       (clk),
      .rst       (rst),
      .a_valid   (queue_valid[2*n]),
      .a_token   (queue_token[2*n]),
      .a_pop     (queue_pop[2*n]),
      .b_valid   (queue_valid[2*n+1]),
      .b_token   (queue_token[2*n+1]),
      .b_pop     (queue_pop[2*n+1]),
      .out_room  (node_room[n]),
      .out_push  (node_push[n]),
      .out_token (node_token[n])
    );
  end

  // SEGMENT INFORMATION
  logic                    info_valid;
  logic                    info_push;
  logic [INFO_BITS-1:0]    info_data;
  logic                    info_pop;
  logic [INFO_DEPTH-1:0]   info_filled;
  logic                    out_push;
  logic                    info_room;

  assign info_push = |start_q;
  assign info_data = start_q[1] ? {1'b1, segment_q[1], count_q[1]} : {1'b0, segment_q[0], count_q[0]};

  p2l_merge_fifo #(
    .WIDTH (INFO_BITS),
    .DEPTH (INFO_DEPTH)
  ) u_info (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (info_push),
    .push_data  (info_data),
    .pop        (info_pop),
    .head_valid (info_valid),
    .head_data  (info_head),
    .room       (info_room)
  );

  // A buffer is released only while two entries are free, since each buffer may start one segment before the next check
  always_ff @(posedge clk) begin
    if (rst) begin
      info_filled <= '0;
    end else if (info_push && !info_pop) begin
      info_filled <= {info_filled[INFO_DEPTH-2:0], 1'b1};
    end else if (info_pop && !info_push) begin
      info_filled <= {1'b0, info_filled[INFO_DEPTH-1:1]};
    end
  end

  assign info_spare = !info_filled[INFO_DEPTH-2];

  // OUTPUT
  logic                    output_valid;
  logic [OUT_BITS-1:0]     output_data;

  assign out_push = node_push[1];
  assign info_pop = out_push && node_token[1][64];

  always_ff @(posedge clk) begin
    if (rst) begin
      first_pending <= 1'b1;
      out_tag <= '0;
    end else if (out_push) begin
      first_pending <= node_token[1][64];
      out_tag <= out_tag + 2'(info_pop);
    end
  end

  p2l_merge_fifo #(
    .WIDTH (OUT_BITS),
    .DEPTH (NODE_DEPTH)
  ) u_output (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (out_push),
    .push_data  ({first_pending, node_token[1][64], info_head, node_token[1][63:0]}),
    .pop        (output_valid && out_ready),
    .head_valid (output_valid),
    .head_data  (output_data),
    .room       (out_room)
  );

  assign out_valid = output_valid;
  assign out_word = output_data[63:0];
  assign out_count = output_data[71:64];
  assign out_segment = output_data[72 +: SEGMENT_BITS];
  assign out_parity = output_data[97];
  assign out_last = output_data[98];
  assign out_first = output_data[99];

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(start_q[0] && start_q[1]));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) start_q[1] |-> next_tag[0]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) start_q[0] |-> !next_tag[0]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) info_push |-> !info_filled[INFO_DEPTH-1]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) out_push |-> info_valid);

endmodule
